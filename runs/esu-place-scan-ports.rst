Top placement: scan ports of the scen_clk chain
===============================================

The first placement of the top stitched the scen_clk flops into chain 3 on
their own, as no chain may mix clocks. Its ports were still timed against
core_clk, so the path from the last link register to ``scan_out[3]`` was a
crossing timed as synchronous, and placement could not repair it::

   Startpoint: u_link_transmitter.scen_tx_data[23]$_DFFE_PP_ (clocked by scen_clk)
   Endpoint: scan_out[3] (output port clocked by core_clk)
   -658.250   slack (VIOLATED)

The constraints now time ``scan_in[3]`` and ``scan_out[3]`` against scen_clk,
at half its period, and the other scan ports against core_clk.

======================== ========== ========== ============
run                      WNS (ns)   TNS (ns)   failing ends
======================== ========== ========== ============
scan ports on core_clk   -0.658     -1.303     2
scan ports by chain      +0.087     0          0
======================== ========== ========== ============

Both runs used partition views written from the placed partition, with ideal
clocks, so the figures are estimates.
