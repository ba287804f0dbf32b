Lane, first synthesis and placement
===================================

The first synthesis of the whole lane (``HELD_WINDOWS`` = 2) gave 40,469 cells,
16,698 flops and 6,857 um2, against the plan's 26,000 cells. The window store
is most of it. We also synthesized the other two allowed values to set the
parameter:

============== ====== ====== ======== ==============================
HELD_WINDOWS   Cells  Flops  Area um2 Outline at 58% with scan flops
============== ====== ====== ======== ==============================
1              37,476 15,384 6,353    about 162 x 82 um
2              40,469 16,698 6,857    169.0 x 85.6 um (placed)
3              42,580 18,015 7,343    about 175 x 88 um
============== ====== ====== ======== ==============================

Every value is far above 26,000, and 1 comes nearest.

Run lane-1. The flow placed the lane in 32 s. Functional paths met with ideal
clocks, but one chain output missed:

::

  Startpoint: u_front.u_parser.inner_dmac[42]$_DFFE_PP_
  Endpoint: scan_out[4] (output port clocked by clk_core)
     2   10.6   87.0   77.6  699.3 ^ load_slew5703/Y (BUFx2_ASAP7_75t_R)
     1   19.1  104.6   89.4  788.7 ^ load_slew5704/Y (BUFx3_ASAP7_75t_R)
                            -15.8   slack (VIOLATED)

The stitching had cut one walk over the whole core into eight pieces, so a
chain could end at the far west while its ``scan_out`` pin is on the east edge.
Each chain now takes its own band of the core and walks west and back east, so
it starts and ends beside its ports (run lane-2, +61.9 ps on ``clk_core``).

Run lane-3 takes the plan's latencies and port budgets. Its worst paths at SS,
as reached by the RTL, are these:

======== ======================================================= =================================================== =======
Clock    Start                                                   End                                                 Slack
======== ======================================================= =================================================== =======
clk_core ``u_rewrite.desc_entry[219]`` (chain end)               ``scan_out[5]``                                     +33.2
clk_core ``u_lookup.head[0]``                                    ``u_replicate.tunnel_wanted_index[3]``, 19 cells     +77.5
clk_core ``rx_tvalid``                                           ``u_front.u_ingress.rx_tready``, 13 cells            +82.7
clk_core ``u_replicate.entry_valid[0]``                          ``u_replicate.tunnel_wanted_index[2]``, 18 cells     +96.0
clk_tbl  ``scan_in[7]``                                          ``u_lookup.result_fields[0]``                        +153.5
clk_tbl  ``u_front.u_store.g_slot[2].g_beat[0].word[35]``        ``u_config.config_data[1]``, 16 cells                +159.0
======== ======================================================= =================================================== =======

Run lane-4 is the same flow on the RTL of the later unit commits, with the
chain-end rule mended (it had swapped the last two flops back and forth when
both were fed from the other tree). Its worst paths:

======== ======================================================= =================================================== =======
Clock    Start                                                   End                                                 Slack
======== ======================================================= =================================================== =======
clk_core ``u_egress.tx_tuser[29]`` (chain end)                   ``scan_out[7]``                                     +37.2
clk_core ``u_rewrite.read_beat[1]``                              ``u_rewrite.g_fifo[1].entry[126]``, 18 cells         +44.5
clk_core ``rx_tvalid``                                           ``u_front.u_ingress.count_malformed``, 8 cells       +48.9
clk_core ``u_front.u_ingress.beat_keep[6]``                      ``u_front.u_parser.valid_length[1]``, 9 cells        +48.9
clk_core ``u_lookup.head[0]``                                    ``u_replicate.flood_wanted_index[4]``, 20 cells      +82.9
clk_tbl  ``scan_in[7]``                                          ``u_lookup.lk_req_key[61]``                          +127.3
clk_tbl  ``u_front.u_store.g_slot[2].g_beat[0].word[43]``        ``u_config.config_data[31]``, 18 cells               +170.9
======== ======================================================= =================================================== =======

Not settled: the eight chains hold 2,087 or 2,088 flops against the limit of
1,200, so the floorplan check fails on them. Hold, the clock tree and routing
were not run.
