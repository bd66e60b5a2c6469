Power tables
============

Each table here breaks one build's power at the workload down by role and
by unit. ``scripts/power_breakdown.py`` writes it from the level's sign-off
and its final netlist, and holds the sum of its instances to sign-off's
``power_mw``. The tables of this folder are committed as the script wrote
them, each naming the run and the commit that made its inputs.

Running the script
------------------

You run it from the project's root once sign-off has run on the level::

   python3 scripts/power_breakdown.py bf_part
   python3 scripts/power_breakdown.py athwart_bf
   make power-breakdown
   make power-breakdown-selftest

It prints its progress and the tables, and ends with ``POWER BREAKDOWN
LEVEL PASS``. ``make power-breakdown`` runs both levels and writes
build/power/bf_part.rst and build/power/athwart_bf.rst, and ``make
signoff`` runs it after the project's checks. ``--output FILE`` writes the
tables to a file as well, ``--build DIR`` reads another build folder, and
``--preamble TEXT`` puts a note about the run above the tables.

.. list-table:: Inputs
   :header-rows: 1

   * - File
     - Read for
   * - build/signoff/LEVEL/power/instances.tsv
     - Each instance's internal, switching and leakage power
   * - build/signoff/LEVEL/report.json
     - ``power_mw``, the total that the instances must reach
   * - build/LEVEL/6_final.v
     - Instances, their masters and their connections
   * - constraints/LEVEL/clock_core.sdc
     - The clock ports (clk in the partition; clk, pclk and tck at the top)
   * - The kit's typical Liberty for the standard cells and SRAMs, and
       build/bf_part/abstract/bf_part_typ.lib at the top
     - Pin directions, clock pins, clock gates, registers, buffers and
       inverters
   * - build/signoff/bf_part/report.json, at the top
     - The partition's power, which counts once for each of the four copies

Roles
-----

The clock network is found by tracing the netlist from each clock port
through buffers, inverters, delay cells, the clock pins of clock gates and
the data inputs of multiplexers. The trace ends at the clock pins of
registers, SRAMs and partitions. Every cell that it reaches is part of the
clock network, and its name then gives its role:

.. list-table:: Clock network
   :header-rows: 1

   * - Role
     - Cells
   * - Clock tree buffers and inverters
     - The tree builder's ``clkbuf_*`` and ``clkinv_*``, with the splits of
       the global route stage (``clkbuf_*_split*``)
   * - Clock net splits after routing
     - The last-fix stage's ``clock_leaf_split_*`` and ``clock_fanout_split*``
   * - Latency delay
     - The tree builder's ``delaybuf_*``
   * - Balance delay
     - The clock tree stage's ``clkbalance_*`` and the last-fix stage's
       ``port_delay_*``
   * - Clock gates
     - Cells that Liberty marks as integrated clock gates
   * - Root chains
     - Cells with a single load between a clock port and the first branch
       or named tree cell, such as the clock net repair's buffer at the
       partition's clk port
   * - Dummy loads
     - The tree builder's ``clkload*``
   * - Other cells on clock nets
     - Any other cell that the trace reaches, such as the ``wire*`` and
       ``max_length*`` buffers of clock net repair, or a logic cell with a
       clock input, where the trace stops

Names are matched on the whole instance name and then on its last part,
because the tree builder puts the clock net's name after its prefix
(``clkbuf_1_0__f_u_focus/pipe_clk``) and repair puts its buffers inside
the hierarchy of the net that it repairs (``u_raw0/delaybuf_0_clk``).

A register counts as gated when the trace passes a clock gate on its way to
the register's clock pin, and as always clocked otherwise. A register that
the trace does not reach has a row of its own. The other roles follow from
Liberty and from the name of the cell:

.. list-table:: Other roles
   :header-rows: 1

   * - Role
     - Cells
   * - SRAM macros
     - Cells with a Liberty memory group
   * - Partition macros
     - The copies of bf_part at the top, each with the partition run's power
       and its own row of sign-off's table, if it has one
   * - Repair buffers
     - Buffers and inverters named ``split``, ``wire``, ``rebuffer``,
       ``max_length``, ``max_cap``, ``load_slew``, ``fanout``, ``place`` or
       ``buffer`` with a number, and the last-fix stage's ``route_split_*``
   * - Port buffers
     - Buffers named ``input`` or ``output`` with a number
   * - Hold buffers
     - Buffers and delay cells named ``hold`` with a number
   * - Tie, fill, tap and antenna cells
     - ``sg13g2_tiehi``, ``sg13g2_tielo``, fillers, decaps and antenna diodes
   * - Combinational logic
     - Every other cell, the clones that timing repair makes among them

Cells that carry a clock tree name, and clock gates, that the trace does
not reach have a row of their own and are listed below the tables.

Units
-----

A unit is the first level of hierarchy under the level's module, which is
the part of the instance name before the first ``/``
(``g_channel[0].u_rotate``, ``u_compress``). Where synthesis flattened a
unit, its registers keep a dotted name (``u_apb.ready_q$_DFF_P_``), and the
dotted path up to the first ``u_`` name gives the unit. A clock tree cell
behind a clock gate counts in the gate's unit. The cells that the flow
added outside any unit, such as the clock tree ahead of the gates, share a
row, and so do the cells of the level's own module. At the top, each
partition copy is a unit.

Failures
--------

The script exits with a non-zero status and says why when a file is
missing, when the table's header or any line of the table, netlist or
Liberty cannot be read, when a netlist pin is not in its cell's Liberty,
when an instance is in the table and not in the netlist or the reverse,
when the table gives an instance another cell than the netlist, and when
the instances do not add up to sign-off's ``power_mw`` within the rounding
of the printed figures (sign-off's timer sums in single precision, so a
millionth of the total is allowed besides). Two kinds of instance may
stand on one side alone. Fillers are in sign-off's table but not in the
netlist, which the final stage writes without them, so a cell without
signal pins may be in the table alone; the tables give the fillers a unit
row of their own. At the top, the partition copies may be missing from the
table, since sign-off counts each from the partition's run, and the level
must hold four of them. Where the table does list a copy, its figures
(the switching of the nets that it drives) are added to the partition's
run, as sign-off adds a hardened block's run to its instance.

``--selftest`` builds a small partition and a top with four copies of it
in a temporary folder, checks the figures of every role and unit, then
breaks one input at a time (a missing file, an unknown header, an unparsed
line in the table or the netlist, a renamed instance, an instance missing
from the table, another cell, a wrong total) and fails if any broken input
passes. It runs in a few seconds and is part of ``make ci``.

The trace follows the netlist's structure and not the case analysis of a
mode, so a clock multiplexer is followed through every data input.
Sign-off's own groups (``clock_power_mw``, ``sequential_power_mw``,
``combinational_power_mw`` and ``macro_power_mw``) are printed below the
tables for comparison. On the rebuilt release 1.1 partition they agree
with the traced clock network, the registers, the SRAMs and the rest to
the microwatt, but the script does not require it.

Tables
------

.. list-table::
   :header-rows: 1

   * - File
     - Build
   * - bf_part_a3_power.rst
     - Release 1.1's partition, build A3 of run record 14, rebuilt at
       commit 4770396 and signed off again
   * - bf_part_b1_power.rst
     - Build B1 of run record 15 (commit 7dc1813), its routed layout
       before the timing ECO, with sign-off's power check alone
   * - bf_part_b2_power.rst
     - Build B2 of run record 15 (commit 2ab804a), its final layout and
       full sign-off
   * - bf_part_c2_power.rst
     - Build C2's partition as run record 18 rebuilt it, with that
       record's sign-off (run record 19)
   * - bf_part_c4_power.rst
     - Build C4's partition of run record 20 (commit 7fdeca4), its final
       layout and full sign-off

The script wrote each table with ``--output``, a ``--title`` that names the
build and a ``--preamble`` that names the run.
