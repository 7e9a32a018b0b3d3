Partition to GDS: drop at the SRAMs and shift-mode hold
=======================================================

The partition (``TARGETS`` = 5, 73.386 x 144.72 um) was taken from placement
through clock tree, global and detailed routing, fill and the hand-off views,
and judged by a whole sign-off run after each change.

Run A, the first full route on the placement-stage grid, met timing but
failed the drop limit of 0.5% at the 256x64 SRAMs::

   ir  fail  VDD 0.69% (4.86 mV), at fakeram_256x64 supply pins

The SRAMs' M4 rails met the M5 straps only every 5.4 um. Run B gave the
SRAMs a macro grid of their own, M5 straps every 1.08 um and M6 every 2.7 um,
with vias from M4 to M7 (V6 cut pitch 0.34 x 0.08 um), and the drop fell to
0.41%. Run B then showed the hold margin in shift mode almost gone, +1.1 ps
at SS, because ``scan_en`` is held at 0 by case analysis in the flow's
constraints and hold repair never saw the shift paths.

Run C lifts the ``scan_en`` case analysis while hold is repaired, at the
clock tree and at global route. Hold repair then added 915 buffers, 696 of
them on scan-in paths.

====== =========== ========== ========== ====== ============ ========
run    setup (ps)  hold (ps)  overflow   IR     router DRC   result
====== =========== ========== ========== ====== ============ ========
A      +104        +10.9      0          0.69%  0            ir fails
B      +62.9       +1.1       0          0.41%  0            hold thin
C      +67.8       +11.4      0          0.41%  0            final
====== =========== ========== ========== ====== ============ ========

Setup is at SS in functional mode, hold the worst over modes and corners,
both from sign-off on extracted parasitics. Global routing started with
6,400 tracks of overflow and cleared it in four rounds; the tightest spot is
106% at the history SRAM's pins. WNS at global route was -10.2 ps before
repair and +41.7 ps after.

The SRAMs were first 40 to 55 ps late when hung directly on a leaf net of the
clock tree. A BUFx12 of their own beside a last-level leaf buffer brings them
level with the registers, and the tree then needed 355 hold buffers instead
of 434.

Run C's whole sign-off passed every layout, timing, drc, lvs and ir check.
It failed ``mutants`` (24 of 30, the partition's bench then ran only the
workload) and ``record`` (no row in ``runs/signoff.csv`` yet). The kit has no
GDS for the fakeram macros, so they stay empty cells in the GDS and sign-off
treats them as black boxes at their LEF pins. ASAP7 has one RC rule set, so
the three corners' SPEF files hold the same extraction.
