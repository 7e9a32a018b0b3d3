Top floorplan: power grid
=========================

The first grid had M8 and M9 straps over the whole core and stacks from M9
down to the rails. The grid generator stopped: M8 runs parallel to the
rails, and where an M8 strap of the other net lay under an M9 strap no stack
could pass, so whole rows had no feed (the grid generator's lines are in
``tools/log_excerpts.rst``).

M8 now runs only over the partitions, in a macro grid that joins their M7
supply pins to the M9 straps, and the rails are fed from M9 alone. Three
faults followed and were mended in turn:

* The 4.32 um east strip did not always lie under an M9 strap of each net, so
  its rows lost a rail (from 338.31 to 342.09 um). The strip is now
  8.64 um wide, more than one strap pitch of 6.25 um plus a strap.
* Rows in the 4.37 um channels between columns could not reach both nets and
  were trimmed by pdngen with their end caps. They are now cut before the
  taps, since those channels hold no cells.
* M8 straps placed from the core's origin straddled the partitions' edges and
  shorted 92 stacks in the center channel. Their offset now counts
  from each partition's outline, so that every strap lies inside it.

The final grid builds without warnings, and check_power_grid finds VDD and
VSS each connected. Static drop was not computed: it needs the partitions'
power, which only sign-off's ir check adds.
