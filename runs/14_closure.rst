Tenth pass: the top's rail via stacks, the driver check after the last fixes, and a make signoff from a fresh clone (run record 14)
===============================================================================================================================

Build T7b of run record 13, the best top then, failed sign-off on two
items: static IR drop 1.0198% on VDD against 1%, in the channel between
u_part1 and u_part2, and one capacitance pin at 300.3 fF against 300.
This pass read both causes, changed the top's power grid and the
last-fix stage at them (commits de4475f and dcba798), built the top again
from its power grid with the stitching of commit d301b2c (build T8), and
began one ``make signoff`` from a fresh clone of the same flow (release
candidate 3). Thread counts are given with each build; every build ran
in a build folder of its own.

The IR miss: via resistance under the channel rows
--------------------------------------------------

Sign-off's drop map of build T7b (its ir/VDD.voltage.csv) puts the rows
of the u_part1/u_part2 channel at 1.1890 V, and four of them at 1.1878
to 1.1884 V, each about 1.2 mV below its neighbours. The worst, the rail
at y = 718.2 um, feeds wire17283 and wire14809, two wire buffers. Each
channel row reaches its TopMetal1 strap only through one via stack, and
with two cuts a level (commit 7c7138b) a stack is four levels of two
20-ohm cuts and a TopVia1: about 40 ohms. A row that draws 30 uA loses
1.2 mV in its stack alone, which is the step seen at those rows.

The grid's commands were run again, with ``pdngen -ripup``, on build
T7b's final layout at five stack widths, and each result was solved with
OpenROAD's ``analyze_power_grid`` from the same five supply taps and the
same cell powers as sign-off's IR session (by hand, one thread each):

.. list-table::
   :header-rows: 1

   * - Cuts a level (max_columns)
     - Stack width
     - Worst drop on VDD
   * - 2 (build T7)
     - 0.7 um
     - 1.02% (12.2 mV), the channel row; sign-off read 1.0198%
   * - 3
     - 1.1 um
     - 0.98% (11.8 mV)
   * - 4
     - 1.5 um
     - 0.98% (11.7 mV): u_part3 at 0.975%, the channel row 0.964%
   * - 6
     - 2.3 um
     - 0.97% (11.7 mV)
   * - 14 (up to build T6)
     - 5.6 um
     - 0.96% (11.5 mV)

With four cuts the channel row is no longer the worst point; the rest is
the grid's own drop from the taps, which wider stacks hardly change. The
top's grid now uses four (commit de4475f): about 1.5 um of Metal2 to
Metal5 at each row, against 0.7 um in T7 and 5.6 um in T6, whose
stacks closed about 24 of the 62 upright tracks of a channel.

The capacitance miss: a violators report that leaves out small misses
---------------------------------------------------------------------

The first version of the driver check after the last-fix reroute
(commit de4475f) read ``report_check_types -max_capacitance -max_slew
-violators``. Run by hand on build T7b's last-fix result, extracted at
max RC, it listed nothing, while ``report_check_types -max_capacitance``
in the same session showed east_cfg_data[14]'s output at 0.3003 pF
against 0.3000, as sign-off did: the flow's extraction of that net
matched sign-off's to the femtofarad (222.7 fF of wire), and OpenSTA's
violators report compares a miss of 0.3 fF as equal to the limit. The
check now reads the 2,000 pins nearest their limits and sizes up the
driver of each pin within 2% of its limit (commit dcba798). Run again by
hand on the same result, it found that one pin, sized the register from
sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2 and rerouted its six nets.

The stage's two earlier reports of this kind, before its reroute (the
drivers sized up after repair_design, and the long-net split), still
read violators reports and share the blind spot; the check after the
reroute now covers both at the top. In the partition the check does not
run, so that the partition's layout repeats.
