from pathlib import Path

PORTS = ['core_clk', 'rst_n', 'scan_en', 'mem_en', 'din_a', 'scan_in', 'scan_out']
WIRES = ['clk_root', 'se', 'se_n', 'rst_b', 'men', 'din', 'lo', 'hi', 'q_en', 'q_sel', 'q_w', 'n_w', 'q_a0', 'q_bg',
         'q_inv', 'q_rd', 'bist_en', 'bist_men', 'bist_wen', 'bist_ren', 'bist_a0', 'bist_d0']

# CELLS
CELLS = [
    ('sg13g2_buf_2', 'clkbuf_root', {'A': 'core_clk', 'X': 'clk_root'}),
    ('sg13g2_buf_1', 'se_buf', {'A': 'scan_en', 'X': 'se'}),
    ('sg13g2_inv_1', 'se_inv', {'A': 'se', 'Y': 'se_n'}),
    ('sg13g2_buf_1', 'rst_buf', {'A': 'rst_n', 'X': 'rst_b'}),
    ('sg13g2_buf_1', 'men_buf', {'A': 'mem_en', 'X': 'men'}),
    ('sg13g2_buf_1', 'din_buf', {'A': 'din_a', 'X': 'din'}),
    ('sg13g2_tielo', 'u_lo', {'L_LO': 'lo'}),
    ('sg13g2_tiehi', 'u_hi', {'L_HI': 'hi'}),
    ('sg13g2_inv_1', 'u_winv', {'A': 'q_w', 'Y': 'n_w'}),
    ('sg13g2_or2_1', 'u_bist_en', {'A': 'q_en', 'B': 'se', 'X': 'bist_en'}),
    ('sg13g2_and2_1', 'u_bist_men', {'A': 'q_sel', 'B': 'se_n', 'X': 'bist_men'}),
    ('sg13g2_buf_1', 'u_bist_wen', {'A': 'q_w', 'X': 'bist_wen'}),
    ('sg13g2_inv_1', 'u_bist_ren', {'A': 'q_w', 'Y': 'bist_ren'}),
    ('sg13g2_buf_1', 'u_bist_addr', {'A': 'q_a0', 'X': 'bist_a0'}),
    ('sg13g2_xor2_1', 'u_bist_din', {'A': 'q_bg', 'B': 'q_inv', 'X': 'bist_d0'}),
]

# scan cells in chain order, with their D nets
CHAIN = [('f_en', 'q_en', 'q_en'), ('f_sel', 'q_sel', 'q_sel'), ('f_w', 'q_w', 'n_w'), ('f_a0', 'q_a0', 'q_a0'),
         ('f_bg', 'q_bg', 'q_bg'), ('f_inv', 'q_inv', 'q_inv'), ('f_rd', 'q_rd', 'mem_q[0]')]


def bus(bit0, width, rest='lo'):
    names = [rest] * (width - 1) + [bit0]
    rows = [', '.join(names[start:start + 16]) for start in range(0, width, 16)]
    return '{' + ',\n    '.join(rows) + '}'


def instance(cell, name, pins):
    body = ',\n    '.join(f'.{pin}({net})' for pin, net in pins.items())
    return f' {cell} {name} ({body});\n'


def netlist():
    text = 'module atpg_bist_port (' + ',\n    '.join(PORTS) + ');\n'
    text += ''.join(f' input {name};\n' for name in PORTS[:5])
    text += ' input [0:0] scan_in;\n output [0:0] scan_out;\n\n'
    text += ''.join(f' wire {name};\n' for name in WIRES) + ' wire [63:0] mem_q;\n\n'
    text += ''.join(instance(*cell) for cell in CELLS)
    previous = 'scan_in[0]'
    for name, q, d in CHAIN:
        text += instance('sg13g2_sdfrbpq_1', name, {'Q': q, 'CLK': 'clk_root', 'RESET_B': 'rst_b', 'SCD': previous,
                                                     'D': d, 'SCE': 'se'})
        previous = q
    text += instance('sg13g2_buf_1', 'out_buf', {'A': previous, 'X': 'scan_out[0]'})
    # the functional port writes din_a and reads it through at every enabled edge
    text += instance('RM_IHPSG13_1P_64x64_c2_bm_bist', 'u_mem', {
        'A_CLK': 'clk_root', 'A_MEN': 'men', 'A_WEN': 'men', 'A_REN': 'men', 'A_ADDR': bus('q_a0', 6),
        'A_DIN': bus('din', 64), 'A_BM': bus('hi', 64), 'A_DLY': 'hi', 'A_DOUT': 'mem_q',
        'A_BIST_CLK': 'clk_root', 'A_BIST_EN': 'bist_en', 'A_BIST_MEN': 'bist_men', 'A_BIST_WEN': 'bist_wen',
        'A_BIST_REN': 'bist_ren', 'A_BIST_ADDR': bus('bist_a0', 6), 'A_BIST_DIN': bus('bist_d0', 64),
        'A_BIST_BM': bus('hi', 64)})
    return text + 'endmodule\n'


Path(__file__).with_name('netlist.v').write_text(netlist())
