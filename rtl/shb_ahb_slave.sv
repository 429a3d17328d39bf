// AHB-Lite slave and interrupt registers in the fabric clock domain.
module shb_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,

  // AHB-LITE
  input  logic        ahb_sel,
  input  logic [13:0] ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic [2:0]  ahb_size,
  input  logic        ahb_write,
  input  logic        ahb_ready,
  input  logic [31:0] ahb_wdata,
  output logic        ahb_readyout,
  output logic        ahb_resp,
  output logic [31:0] ahb_rdata,

  // INTERRUPTS
  output logic        irq_frame,
  output logic        irq_error,

  // CROSSING
  output logic        fabric_start,
  output logic        fabric_write,
  output logic [13:2] fabric_address,
  output logic [31:0] fabric_write_data,
  input  logic        fabric_done,
  input  logic [31:0] fabric_read_data,
  input  logic        fabric_error,
  input  logic        fabric_idle,
  input  logic        fabric_core_reset,
  input  logic        fabric_frame_event,
  input  logic        fabric_error_event
);

  localparam logic [2:0] STATE_IDLE      = 3'd0;  // data phase completes, or none
  localparam logic [2:0] STATE_ERROR     = 3'd1;  // first cycle of an ERROR response
  localparam logic [2:0] STATE_FABRIC    = 3'd2;  // wait state of a fabric register access
  localparam logic [2:0] STATE_CORE_WAIT = 3'd3;  // core access waits for an idle handshake
  localparam logic [2:0] STATE_CORE_BUSY = 3'd4;  // core access in flight

  // ADDRESS DECODE
  logic address_phase;
  logic word_access;
  logic register_region;
  logic core_register;
  logic fabric_register;
  logic memory_region;
  logic map_region;
  logic core_access;

  assign address_phase = ahb_sel & ahb_ready & ahb_trans[1];
  assign word_access = (ahb_size == 3'd2) & (ahb_addr[1:0] == 2'b00);
  assign register_region = ahb_addr[13:8] == 6'd0;
  assign core_register = register_region
                       & ((ahb_addr[7:5] == 3'b000) | (ahb_addr[7:6] == 2'b01) | (ahb_addr[7:6] == 2'b11));
  assign fabric_register = register_region & (ahb_addr[7:3] == 5'b10000);
  assign map_region = ahb_addr[13:11] == 3'b001;
  assign memory_region = (ahb_addr[13:11] == 3'b010) | (ahb_addr[13:9] == 5'b01100);
  assign core_access = core_register | (map_region & ~ahb_write) | memory_region;

  // DATA PHASE
  logic [2:0]  state;
  logic        access_write;
  logic [13:2] access_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_write <= 1'b0;
      access_address <= '0;
    end else if (address_phase) begin
      access_write <= ahb_write;
      access_address <= ahb_addr[13:2];
    end
  end

  assign fabric_start = (state == STATE_CORE_WAIT) & fabric_idle & ~fabric_core_reset;
  assign fabric_write = access_write;
  assign fabric_address = access_address;
  assign fabric_write_data = ahb_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      ahb_readyout <= 1'b1;
      ahb_resp <= 1'b0;
    end else begin
      case (state)
        STATE_ERROR: begin
          state <= STATE_IDLE;
          ahb_readyout <= 1'b1;
          ahb_resp <= 1'b1;
        end

        STATE_FABRIC: begin
          state <= STATE_IDLE;
          ahb_readyout <= 1'b1;
          ahb_resp <= 1'b0;
        end

        STATE_CORE_WAIT: begin
          if (fabric_core_reset) begin
            state <= STATE_ERROR;
            ahb_resp <= 1'b1;
          end else if (fabric_idle) begin
            state <= STATE_CORE_BUSY;
          end
        end

        STATE_CORE_BUSY: begin
          if (fabric_done && fabric_error) begin
            state <= STATE_ERROR;
            ahb_resp <= 1'b1;
          end else if (fabric_done) begin
            state <= STATE_IDLE;
            ahb_readyout <= 1'b1;
            ahb_resp <= 1'b0;
          end
        end

        default: begin
          if (!address_phase) begin
            ahb_readyout <= 1'b1;
            ahb_resp <= 1'b0;
          end else if (!word_access || (!core_access && !fabric_register) || (core_access && fabric_core_reset)) begin
            state <= STATE_ERROR;
            ahb_readyout <= 1'b0;
            ahb_resp <= 1'b1;
          end else if (fabric_register) begin
            state <= STATE_FABRIC;
            ahb_readyout <= 1'b0;
            ahb_resp <= 1'b0;
          end else begin
            state <= STATE_CORE_WAIT;
            ahb_readyout <= 1'b0;
            ahb_resp <= 1'b0;
          end
        end
      endcase
    end
  end

  // INTERRUPT REGISTERS
  logic [1:0] irq_status;
  logic [1:0] irq_enable;
  logic [1:0] irq_event;
  logic [1:0] status_clear;
  logic       enable_write;

  assign irq_event = {fabric_error_event, fabric_frame_event};
  assign status_clear = ((state == STATE_FABRIC) & access_write & ~access_address[2]) ? ahb_wdata[1:0] : 2'b00;
  assign enable_write = (state == STATE_FABRIC) & access_write & access_address[2];

  // An event in the cycle of a clearing write keeps its bit set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 2'b00;
      irq_enable <= 2'b00;
      irq_frame <= 1'b0;
      irq_error <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~status_clear) | irq_event;
      if (enable_write) begin
        irq_enable <= ahb_wdata[1:0];
      end
      irq_frame <= irq_status[0] & irq_enable[0];
      irq_error <= irq_status[1] & irq_enable[1];
    end
  end

  // MISSED MAP
  // IRQ_STATUS bit 2 is set by the frame event of a period that arrives while FRAME is still set, as
  // FRAME was at the start of that cycle, and is cleared by a write of 1 to it. An event in the cycle
  // of a clearing write keeps it set. It raises no interrupt. Revision 0x02 builds it from spare cells
  // in metal and via layers alone, as the specification's plan gives: the write that clears it is
  // decoded like FRAME's, from the fabric wait state, the write, address bit 2 low and write data bit 2.
  logic irq_missed;
  logic missed_set;
  logic missed_clear;

  assign missed_set = fabric_frame_event & irq_status[0];
  assign missed_clear = (state == STATE_FABRIC) & access_write & ~access_address[2] & ahb_wdata[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_missed <= 1'b0;
    end else begin
      irq_missed <= missed_set | (irq_missed & ~missed_clear);
    end
  end

  // READ DATA
  logic fabric_read;

  assign fabric_read = (state == STATE_FABRIC) & ~access_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahb_rdata <= '0;
    end else if (fabric_read) begin
      ahb_rdata <= {29'd0, access_address[2] ? {1'b0, irq_enable} : {irq_missed, irq_status}};
    end else if (state == STATE_CORE_BUSY && fabric_done && !fabric_error && !access_write) begin
      ahb_rdata <= fabric_read_data;
    end
  end

endmodule
