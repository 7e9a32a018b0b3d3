make signoff from a clean checkout: settings leaking between levels
====================================================================

``make signoff`` was run in a fresh clone with an empty build folder. The
partition came out byte for byte as in the working build and its sign-off
passed, with every recorded figure within its band::

   SIGNOFF PASS esu_beam: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The top did not. Its synthesized netlist already differed from the one that
``make LEVEL=esu`` gives, and its sign-off failed hold on scan paths::

   fail hold/func/SS: -0.19788 ns (at least 0), u_command_fifo.words[5][51]$_DFFE_PP_/QN
   to u_command_fifo.words[5][41]$_DFFE_PP_/SI; 208 of 9625 endpoints miss

The ``signoff`` target runs in the Makefile's default level, the partition,
whose ``config.mk`` exports its settings to every command. The make of the
top that it called inherited them wherever the top's own configuration gives
none, so the top was built with the partition's margins and options. The
stage checksums follow file contents, not the environment, so nothing
flagged the difference.

Each level's make and each sign-off run now start from the caller's
environment alone (``LEVEL_MAKE`` and ``SIGNOFF_RUN`` in the Makefile). With
that, the clean build's top netlist, DEF and GDS equal the working build's
byte for byte:

=========================== ================= =================
file                        before the fix    after the fix
=========================== ================= =================
``esu/1_synth.v``           differs           equal
``esu/6_final.def``         differs           equal
``esu/6_final.gds``         differs           equal
top hold, func SS           -0.198 ns         +0.009 ns
=========================== ================= =================

CI runs the same recursive makes, so it was changed alike; its partition
results were not affected, since the partition is the default level.

The whole ``make signoff`` was then run again in the clean clone at commit
``d394d65``. It ended with exit status 0::

   SIGNOFF PASS esu_beam: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS esu: 30 passed; not applicable: lock, frozen, antenna, rebuilt
   flat_timing: func slow setup WNS 53.829 TNS 0.000 hold WNS 30.654 TNS 0.000 (ps), 8 partitions
   flat_timing: func fast setup WNS 204.651 TNS 0.000 hold WNS 10.245 TNS 0.000 (ps), 8 partitions

The clone has no locked limits beside it, so its ``lock`` check had nothing
to compare; the working build's runs compared the lock and passed it.

After the bench learned to stall on a response header around each core
reset, ``make signoff`` was run once more at commit ``6112a6c`` in the same
clone. Both levels gave SIGNOFF PASS again, flat timing was unchanged, and
the planted faults (cut scan chain, reset removed from ``scen_tx_last``, bad
Vt mixes, a 10% shorter period for flat timing, a mirrored partition for the
floorplan check) each failed their check, so the run ended with exit status 0.
