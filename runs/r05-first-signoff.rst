R5: the first whole sign-off run
================================

``make signoff`` from the sources at commit a2c162a (the flow of R4),
in 11 minutes on four cores. 27 checks passed, and three failed::

   FAIL  structure    5 of 6 items passed
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": ahb_trans[0]
   FAIL  crossings    1 of 2 items passed
           fail unlisted/func: 3524 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to
           u_core_reset.stage[0] (core_clk), u_cdc.acknowledge (core_clk) to u_cdc.u_acknowledge_sync.stage[0] ...
   FAIL  record       (no runs/signoff.csv yet)

The crossings were simply not listed yet. They are now listed by scheme: the
handshake's request and acknowledge as synchronizers, the event toggles with
three stages, payload and response as qualified data, and the core reset into
its synchronizer and across to the fabric side. HTRANS bit 0 is listed as an
input left unread, since the slave treats SEQ and NONSEQ alike. A run of only
those two checks then passed (8 of 8 and 7 of 7 items).

.. list-table:: Figures of the run
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst mode and corner
     - +0.657 ns (func, slow)
   * - hold slack
     - +0.107 ns (func, fast)
   * - clock skew, latency (sign-off's)
     - 0.188 ns, 1.542 ns
   * - power at the workload
     - 28.3 mW
   * - static IR drop
     - 0.15% (1.8 mV)
   * - DRC, LVS, routing, antenna
     - clean
   * - die
     - 1948.80 x 1353.24 um bounding box, 2.637 mm2
   * - mutants, coverage
     - 93% and 95% (control) caught, 99.7% of lines, 99.5% of branches

The equivalence step of ``make signoff`` also failed, on the project's side:
placement now buffers the scan outputs, and the script that takes them off
the netlist copy refused the buffer statements. It drops those buffers now,
and the placed netlist is again proved equal to the RTL.
