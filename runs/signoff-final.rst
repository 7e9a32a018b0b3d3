Final sign-off of both levels
=============================

The partition was judged first, by a whole run with ``--record`` on its
routed GDS, then the top on its own routed GDS, which holds the partition's.
Both runs read the design at commit ``af91631`` (the partition's at
``78e943a``, which differs only in documents and checks).

Partition ``esu_beam``::

   SIGNOFF PASS esu_beam: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   drop/VDD 0.38343 % (at most 0.5), 2.68 mV at u_target_list.u_bank_a.u_macro_clock_buffer
   drop/VSS 0.41371 % (at most 0.5), 2.9 mV at u_target_list.u_bank_a.u_macro_clock_buffer

Top ``esu``::

   PASS  levels       1 of 1 items passed
   PASS  faults       1 of 1 items passed
   SIGNOFF PASS esu: 30 passed; not applicable: frozen, antenna, rebuilt, record
   drop/VDD 1.7383 % (at most 2), 12.2 mV at clkbuf_5_10__f_core_clk (339.498, 115.29)
   drop/VSS 0.90614 % (at most 2), 6.34 mV at clkbuf_0_core_clk (2.106, 152.28)

=========================== ============== ==============
figure                      esu_beam       esu
=========================== ============== ==============
setup WNS, func SS          +67.8 ps       +80.9 ps
hold WNS, worst corner      +11.4 ps       +9.4 ps
clock latency, SS           211 ps         336 ps
clock skew                  17.7 ps        48.4 ps
port skew                   12.7 ps        19.4 ps
clock slew, TT              39.7 ps        48.1 ps
static drop, worst rail     0.41%          1.74%
power, workload             25.7 mW        214.3 mW
placed cells                30,504         20,884
utilization                 55.3%          80.1%
router violations           0              0
drc (judged windows)        clean (36)     clean (231)
RVT share, final layout     78.3%          84.1%
=========================== ============== ==============

The top's power includes each partition's power from the partition's own
run (205.9 mW for the eight). Drop and power rest on the SRAMs' typical-only
views and stated powers, so they are estimates. The drops of the two levels
add to 2.15%, within the 2.5% per rail that the specification shares out.
The drc check ran the deck on the windows it draws (36 of 120 for the
partition, 231 of 1,155 for the top); markers in rules that stock blocks
also break (13,990 and 147,561) are not judged. The ``rtl`` check rests 559
compare points of the partition and 133 of the top on 20,000 random cycles
rather than a proof.
