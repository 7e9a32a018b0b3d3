Release 1.3: partition power revision
=====================================

Release 1.0's partition draws 25.73 mW on the workload, 18.16 mW of it in
the three SRAMs. The stated SRAM powers (10.5 mW) stay. The other 7.66 mW
come from the placeholder views, which charge 1.345 pJ on each edge of a
macro's clock pin in every cycle, enabled or not (7.26 mW), plus 0.39 mW of
leakage. Sign-off's activity shows the list banks enabled in about 4% of
their cycles and the history macro in 59%, so an estimated 5.63 mW of the
clock-pin charge falls in cycles without ``ce_in`` (``make LEVEL=esu_beam2
power-groups``, release 1.0's run).

The revision puts a clock gate in each SRAM wrapper, opened by the macro's
own access, and a gate in front of the command word's 43 pin registers,
opened by ``bc_cmd_valid``. The partition ``esu_beam2`` is laid out anew
at release 1.0's outline, macro column and pins, and ``esu3`` is release
1.2's routed top with the eight partitions swapped to it. The runs below
were made in the working build at 8 threads, from the sources and flow of commit
``b4bf3b3``.

Every power figure here is an estimate on the placeholder SRAM views. A real
macro that gates its own clock when disabled would save far less, and its
access energy, which the views leave out, would come on top.

Power by group
--------------

Partition, sign-off's power report of each release (mW):

======================================== ========= ============ ==========
group                                    release   release 1.3  difference
                                         1.0
======================================== ========= ============ ==========
SRAM clock pins, three macros            7.2637    1.6268       -5.6369
SRAM stated powers (4.0, 4.0, 2.5)       10.5000   10.5000      0
SRAM leakage and other                   0.3969    0.3965       -0.0004
clock tree (buffers of the tree)         1.4345    1.3722       -0.0623
clock gates (ICG cells)                  0.0339    0.0387       +0.0048
registers of the five lanes              2.5689    2.5433       -0.0256
registers of the summation               0.4772    0.4765       -0.0007
registers at the pins                    0.1580    0.1146       -0.0434
registers of seed unit, history, lists   0.2290    0.2270       -0.0020
lanes' datapath logic                    2.0578    2.0583       +0.0005
other logic                              0.2402    0.2331       -0.0071
timing repair buffers                    0.3534    0.3770       +0.0236
port buffers                             0.0182    0.0178       -0.0004
total                                    25.7317   19.9817      -5.7500
outside the SRAMs (goal <= 7.571)        7.5710    7.4585       -0.1125
======================================== ========= ============ ==========

The SRAM clock pins per macro: list bank A 2.4212 to 0.0993 mW, bank B
2.4212 to 0.1064 mW, history 2.4212 to 1.4211 mW. The lockstep test's
clock counts agree: the banks' clocks run in 13.9% of its cycles and the
history's in 50.3%, the history being written in every eighth cycle even
with no lane active. Leakage outside the SRAMs is 0.008 mW, so a Vt swap has
nothing to recover; the lanes' registers and datapath carry the workload
itself and were left alone.

The first revised layout had only the memory gates and drew 20.14 mW, with
7.618 mW outside the SRAMs, over release 1.0's 7.571 mW: the new gates
(+0.005 mW), 226 more hold buffers (+0.022 mW) and a larger clock tree
(+0.020 mW). The pin registers of the command word were clocked in every
cycle, though every use is qualified by ``command_valid``. Behind their own
gate they draw 0.043 mW less, and the memory clock buffers, now behind the
gates, take the tree below release 1.0's. A gate on the held list word was
tried as well and dropped, because with ``scan_en`` high it loads where
release 1.0's enable register holds, and the lockstep test failed on that
(18,576 mismatches).

Top, release 1.2 against release 1.3 (``make LEVEL=esu3 power-groups``):
each of the eight partitions counts with its own run's power, 25.73 mW in
release 1.2 and 19.98 mW in release 1.3. The top's own cells draw
at 8.46 mW (8.48 mW in release 1.2, the partitions' inputs and clock pins
now being lighter loads). The top comes to 168.31 mW against 214.33 mW (goal
at most 177 mW).

Slack
-----

========================================= ============= =============
figure                                    before        release 1.3
========================================= ============= =============
partition setup, func, SS (sign-off)      +67.8 ps      +45.9 ps
partition hold, worst corner (sign-off)   +11.4 ps      +11.5 ps
top setup / hold (sign-off)               +77.9 / +9.4  +77.9 / +9.4
flat setup, func, SS                      +55.0 ps      +38.2 ps
flat hold, func, FF                       +10.3 ps      +10.3 ps
partition insertion delay, flat, FF       233.9 ps      237.4 ps
partition insertion delay, flat, SS       381.3 ps      389.6 ps
========================================= ============= =============

Before is release 1.0's partition and release 1.2's top. The partition's
insertion delay at FF rises by 3.5 ps, well within the top's flat hold
margin into the partitions (+30.7 ps at FF, ``esu-signoff-flat.rst``).

Clock latency
-------------

``make LEVEL=esu_beam2 clock-latency``, one corner a session on the
extracted parasitics of the views, late arrival (with the late derate), ps:

=============================== ================= =================
pin                             SS, 1.0 / 1.3     FF, 1.0 / 1.3
=============================== ================= =================
registers, median               230.4 / 236.3     132.4 / 135.9
registers, range                224.8-243.1 /     126.9-138.7 /
                                229.6-254.7       127.0-143.8
history macro clock pin         246.9 / 233.6     141.9 / 131.3
list bank A clock pin           228.7 / 240.9     130.5 / 136.6
list bank B clock pin           244.7 / 236.0     138.4 / 130.9
history gate CLK                n/a / 158.2       n/a / 92.3
bank A gate CLK                 n/a / 163.2       n/a / 96.1
bank B gate CLK                 n/a / 157.6       n/a / 90.5
=============================== ================= =================

The macros land -2.7 to +4.6 ps from the registers' median at SS and -5.0
to +0.7 ps at FF, against -1.7 to +16.5 ps and -1.9 to +9.5 ps in release
1.0. The memory clock step placed them from the SS arrival on placement
parasitics (+3.4, +1.9 and +1.2 ps in its log); the FF offsets are measured,
not set. The tree is 236.7 to 242.6 ps deep in the step, against 230.7 to
237.6 ps in release 1.0. Without the 45 um bound on leaf clusters it came
out a level deeper, 264.5 to 271.1 ps, which had cut the top's flat setup
into the partitions to +25.9 ps. The final layout's flat setup is +38.2 ps.

Enable paths of the new gates, same sessions:

=================================== =============== ==============
gate                                setup, SS       hold, FF
=================================== =============== ==============
``u_history.u_memory`` gate         +552.4 ps       +123.8 ps
``u_target_list.u_bank_a`` gate     +163.1 ps       +185.2 ps
``u_target_list.u_bank_b`` gate     +259.5 ps       +182.2 ps
``u_command_gate``                  +77.5 ps        +71.1 ps
=================================== =============== ==============

The banks' enables come from the seed unit's age count through the bank
multiplexers, about a dozen levels, and are the longest of the memory
gates. The command gate's enable is the pin ``bc_cmd_valid`` under the 65%
port budget; in flat timing that input has about 720 ps of slack.

Grid
----

Release 1.0's floorplan log::

   [WARNING PDN-0257] Rails beside macro u_target_list.u_bank_a.u_macro have no via up over two pitches of the straps: VSS (50.0400, 93.9510) - (61.7760, 93.9690) on M2 (1 in all). ...
   [WARNING PDN-0257] Rails beside macro u_target_list.u_bank_b.u_macro have no via up over two pitches of the straps: VSS (50.0400, 7.5510) - (72.3060, 7.5690) on M2 (1 in all). ...

``esu_beam2``'s floorplan log, with the SRAM grid's halo narrowed to 0.54 um
north and south while the rows are still cut at 1.08 um::

   [INFO PDN-0001] Inserting grid: core
   [INFO PDN-0001] Inserting grid: sram - u_history.u_memory.u_macro
   [INFO PDN-0001] Inserting grid: sram - u_target_list.u_bank_a.u_macro
   [INFO PDN-0001] Inserting grid: sram - u_target_list.u_bank_b.u_macro

The abstract is unchanged by the fix, and sign-off's ``grid`` and ``ir``
pass.

Other fixes on the way
----------------------

The tree builder moves clock gates to their registers. In the first layout
that left a ``scan_en`` net of 66 um behind an INVxp33 (458 ps of slew at SS
against 320 ps, sign-off ``electrical``), which placement's estimate had not
shown and later repair, seeing a constant net, would not mend. The memory
clock step now makes each scan enable driver of a net over 20 um at least
x4 (41 cells in the first try) and keeps the tree from later repair.

Placement also pulled the input ports' buffers toward their loads, up to
57 um from their pins. The partition's timing views carry such a wire as pin
capacitance (``bc_residual[10]`` at 10.7 fF against 1.9 fF in release 1.0),
and the top's ECO stage then found 38 slew and 2 capacitance misses on the
nets that feed the partitions, and added 10 buffers and resized 13 cells.
The memory clock step now first puts each input's only buffer back beside
its pin. The largest input pin capacitance is 0.70 fF (release 1.0: 4.25
fF), and the top's ECO stage finds nothing to repair.

Not checked or open
-------------------

* The figures are estimates on the placeholder SRAM views, typical corner
  only, with activity from a run without cell delays.
* Hold at the macro pins rests on the typical-only macro view.
* After scan test, and for one access at power-up, the macros see unknown
  controls; the clearing pass after reset rewrites the lists, and the
  history is never read before it is written (``doc/design_review.rst``,
  Q7 and Q10).
