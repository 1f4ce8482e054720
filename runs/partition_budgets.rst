======================
Partition port budgets
======================

The partition ``fce_rx`` is timed alone, so each of its ports needs the delay
that the top adds outside it. These budgets follow from the top's floorplan
(die about 515 x 302 um, a west strip about 127 um wide, four partitions of
about 383 x 67 um stacked along the east edge with 10 um channels, and a strip
of top rows 5 um wide along the east edge). They are set in the
partition's constraints (``constraints/fce_rx/func.sdc`` and ``shift.sdc``)
and held by its sign-off configuration (``signoff/fce_rx.toml``). Every
budget counts from the mean clock arrival at the partition's registers, as
the top's do.

Core-domain inputs
==================

``spectrum_*``, ``config_*``, ``core_rst_n`` and ``core_restart_n`` leave top
registers that stand at each partition's west end (the broadcast's last
stage, the configuration bus's last stage and the reset distribution's last
stage). Outside the partition such a path holds:

.. list-table::
   :header-rows: 1

   * - Part
     - Delay at the slow corner
   * - Scan flop, clock to output
     - 105 ps
   * - One repair buffer
     - about 25 ps
   * - Wire, under 40 um (half the partition's height and a channel)
     - about 12 ps
   * - 5% derate on the above
     - about 7 ps

That is about 150 ps, and the budget is 200 ps, which leaves room for the
top's register to be clocked up to 50 ps later than the partition's mean.
The partition keeps 1,000 - 30 - 200 = 770 ps for the path from its pin to
its first register.

Sample-domain inputs
====================

``sample_rst_n``, ``sample_restart_n`` and ``playout_strobe`` come from the
top's sample domain in the west strip. The longest route is across the strip
and down to the southern partition, about 430 um, which is about 0.55 ns of
buffered wire at the slow corner, plus the 105 ps clock-to-output. The budget
is 1.0 ns of the 8.138 ns period.

Receive outputs
===============

The top's budget at its ``rx*`` pins is 3.3 ns. Between the partition's east
pins and the die edge there is one port buffer and under 10 um of wire in the
east strip, about 35 ps. The partition's output budget is 3.3 + 0.2 =
3.5 ns, and it keeps 8.138 - 0.25 - 3.5 = 4.388 ns for its clock-to-output
and its own output path, which ends at a register beside the pins.

Scan ports
==========

``scan_in``, ``scan_out``, ``scan_en`` and ``test_mode`` reach the top's pins
on the south edge. The top gives them 40% of the clock period. The route to a
partition's west end adds up to about 430 um, about 5% of the 10 ns shift
period, so the partition's scan ports take 45% of their clock's period in both
modes. In sign-off ``scan_en`` and ``test_mode`` are held by case analysis.

Minimum delays
==============

Up to release 1.1 every minimum was zero, so the partition padded each
port path for data that arrived with the clock of its reference register
(the register nearest its mean clock arrival). The top never sends data
that early. Flat timing of a rebuild of run ``routed-5`` at the fast corner
(``make port-budgets``, ``scripts/port_budgets.tcl``) gives, for each port,
the earliest arrival at the partition's pin after the reference register's
early clock (inputs) and the latest time after its late clock by which the
top's hold checks need the data (outputs):

.. list-table::
   :header-rows: 1

   * - Ports
     - Worst bit in flat timing
     - Minimum
     - Margin
   * - ``spectrum_*``
     - 58.6 ps (``u_rx1/spectrum_i[16]``)
     - 40 ps
     - 18.6 ps
   * - ``config_*``, ``core_rst_n``, ``core_restart_n``
     - 68.3 ps (``u_rx1/core_restart_n``)
     - 40 ps
     - 28.3 ps
   * - ``sample_rst_n``, ``sample_restart_n``, ``playout_strobe``
     - 39.9 ps (``u_rx1/sample_restart_n``)
     - 15 ps (25 ps up to release 1.2)
     - 24.9 ps
   * - ``rx_*``
     - -26.3 ps (``u_rx0/rx_q[3]``)
     - -10 ps
     - 16.3 ps
   * - ``scan_in[0]``, ``scan_in[1]``
     - 13.9 ps, 16.9 ps
     - 0
     - 13.9 ps

The input figures are the top register's clock-to-output and its wire to
the pin, with the top's clock at that register against the partition's
reference. Each minimum stands about 15 ps inside its figure, to allow for
the next layout of the top. The scan ports keep zero, because their budget
is a share of the period in both modes. The partition's timing view then
carries the hold need that is left at each input, and the top repairs it
against its own launch, so that each port path is padded once.
``doc/partition_ports.rst`` gives the figures again for the release run,
with the margin that each minimum leaves there.

The sample-domain minimum was 25 ps in release 1.2. In runs ``routed-6``
and ``routed-7`` the top's sample tree had moved, and the resets arrived
25.4 ps and 25.8 ps after the reference, so 25 ps kept under 1 ps. It is
15 ps since, 10 ps below the latest figure. The partition built with 15 ps
on release 1.2's commit gave the same databases and views as ``routed-7``
(*Release 1.2 (routed-7)*, section After the release), because the
partition registers those inputs on arrival and their hold never bound.

Summary
=======

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input (min, max)
     - Output (min, max)
   * - ``spectrum_*``, ``config_*``, ``core_rst_n``, ``core_restart_n``
     - ``core_clk``
     - 40 ps, 0.2 ns
     -
   * - ``sample_rst_n``, ``sample_restart_n``, ``playout_strobe``
     - ``sample_clk``
     - 15 ps, 1.0 ns
     -
   * - ``rx_valid``, ``rx_i``, ``rx_q``
     - ``sample_clk``
     -
     - -10 ps, 3.5 ns
   * - ``scan_in[0]``, ``scan_out[0]``, ``scan_en``, ``test_mode``
     - ``core_clk``
     - 0, 45%
     - 0, 45%
   * - ``scan_in[1]``, ``scan_out[1]``
     - ``sample_clk``
     - 0, 45%
     - 0, 45%

These figures rest on the planned floorplan. Once the top is placed, its own
timing of the paths into and out of the partition's views shows whether they
hold, and a miss there changes the figure here first.
