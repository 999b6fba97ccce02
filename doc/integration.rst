Varying iterator integration notes
==================================

The varying iterator (``vit``) is delivered as one flat hard block on ASAP7, with one clock at
1.0 GHz, eight SRAM macros inside, full scan and a single supply pair. The figures below come from
run route-2 (the whole flow to GDS of the RTL of commit ``0ca1fba``), runs route-5, route-7,
route-11 and route-12 (the frozen RTL with its fix, commit ``dfc4f0a``, routed and repaired by Vt
swaps), run route-14 (the RTL of commit ``753a995`` laid out from synthesis, ``make signoff``
of commit ``427ea8b``), run route-15 (the ECO of ``eco/`` at commit ``818486e`` on route-14's
block) or run route-17 (``make signoff`` of commit ``e516534``, the same ECO on a block rebuilt
from the checkout), as each row says. The block is not signed off, and the open items are listed at the end.

Hand-off views
--------------

``make views`` writes the views into ``build/vit/views``, and ``make views-check`` reads them back
as an integrator would (below).

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - file
     - content
   * - ``vit.gds``
     - layout, streamed with the kit's cell layouts
   * - ``vit.lef``
     - abstract: outline, signal pins, supply pins and obstructions on every occupied layer
   * - ``vit_SS.lib``, ``vit_TT.lib``, ``vit_FF.lib``
     - timing model of each corner, written in a session with that corner alone
   * - ``vit.v``
     - final netlist, without fill
   * - ``vit_SS.spef``, ``vit_TT.spef``, ``vit_FF.spef``
     - extracted wires (the kit's extraction rules have one corner, so the three files are the same)
   * - ``vit.sdc``
     - functional constraints with the port budgets against this layout's clock arrival
   * - ``timing_model.sdc``
     - the functional constraints without the input driving cell, from which the models are
       written
   * - ``build/vit/handoff/power/``
     - power reports at idle, partial and full load, each beside its activity (``make handoff-power``)

The timing models carry no on-chip variation, because they are written with the block's 5% derates
set aside, and ``make views-check`` holds them to the flat timing of the block without derates. The
same script prints, for every port group, the flat timing with the derates beside the model's, so
the chip can see what the derates cost at each port. Each model gives one clock-to-output delay
per output, the late one, so hold at the block's outputs timed on the model is optimistic by the
spread between the earliest and the latest output arrival. The script prints that spread too. Hold
checks on paths into the chip from the block's outputs should use the flat figure.

Outline and pins
----------------

The die is 249.858 x 157.68 um (39,398 um2), with a core of 245.538 x 153.36 um inside a 2.16 um
margin. The outline was fixed at RTL freeze and is set in ``flow/config.tcl``. Pins are 0.24 um
long and sit on the die edge. Each edge alternates its two layers from pin to pin, and tracks
under a supply strap are skipped.

.. list-table::
   :header-rows: 1
   :widths: 10 46 14 14

   * - edge
     - ports
     - layers
     - pitch (um)
   * - west
     - ``tag_valid``, ``tag_ctrl``, ``tag_data[63:0]``, ``tag_ready``, ``status_idle``,
       ``status_error``
     - M4, M6
     - 0.864
   * - north
     - every ``l2_`` port (AXI4 read address and data channels)
     - M5, M7
     - 0.432
   * - east
     - ``sh_valid``, ``sh_ready``, ``sh_first``, ``sh_last``, ``sh_data[127:0]``
     - M4, M6
     - 0.576
   * - south
     - ``scan_in[7:0]``, ``scan_en``, ``rst_n``, then ``clk`` at the middle, then
       ``scan_out[7:0]``
     - M5, M7
     - 2.16

Signals route inside the block on M2 to M7, and M8 and M9 carry its supply mesh. The abstract is
written with every occupied layer blocked over the whole outline (``write_abstract_lef
-bloat_occupied_layers``), and ``make views-check`` lists those layers, so chip signals must route
around the block.

Supplies
--------

``VDD`` and ``VSS`` are the only supply pins. The block's mesh ends in vertical M9 straps 1.6 um
wide, VDD and VSS in pairs every 32.4 um from 8.1 um, with horizontal M8 straps of the same size
every 24.0 um from 4.5 um below them, and the M9 straps are the supply pins. The sign-off IR analysis of route-2
fed the grid over the 8 M9 pin shapes. The chip grid must land on those straps from above (Pad
layer and V9), or continue them in line across the block's north and south edges. It cannot
reach the block on M8 or below, because the block's own straps and obstructions fill those
layers.

The specification allows a static drop of at most 3% of the supply on each rail, and since the
drops of the levels add, the block takes that 3% of the chip's budget, counted from its M9 pins.
The chip grid must therefore keep its own drop up to those pins within the chip's budget less 3%.
Sign-off's IR analysis of run route-15 measured 2.38% on VDD and 2.11% on VSS, worst among the
delay buffers of the shader buffers' channel near (214.4, 104.5) um, with each 256x128 macro
drawing 4.0 mW and each 256x64 2.5 mW (route-14: 2.79% on VDD and 3.05% on VSS, with a root delay
buffer at the far end of a rail in the plane banks' channel, which the ECO moved). The same run gave
76.80 mW for the workload at TT (51.11 mW of it in the macros, from their typical view), about
110 mA at 0.7 V.

Clock
-----

``clk`` enters at the middle of the south edge and drives the block's own tree, with clock gates
for each unit and each lane path. The chip's tree should treat the pin as a sink whose insertion
delay is that of the block's tree. Each timing model gives it as the minimum and maximum clock tree
path of the ``clk`` pin, and ``make views-check`` prints the mean arrival at the registers for
every corner.

.. list-table::
   :header-rows: 1
   :widths: 12 30 22 36

   * - corner
     - registers, min to max (mean)
     - macros (mean)
     - source
   * - SS
     - 335.4 to 453.1 ps (391.9 ps)
     - 324.8 ps
     - ``make clock-tree`` on the final block of run route-15, extracted wires
   * - TT
     - 245.9 to 343.3 ps (289.0 ps)
     - 240.5 ps
     - the same
   * - FF
     - 194.6 to 282.2 ps (232.3 ps)
     - 193.8 ps
     - the same

The port budgets below count from the mean arrival at the registers, so a chip tree that balances
the block's pin to its mean insertion delay meets the block where the budgets assume.

Port budgets
------------

Both modes use the same pin, the same uncertainty (30 ps for setup, 8 ps for hold) and 5% OCV on
cell and wire delays, and every budget is measured from the mean clock arrival at the block's
registers. The inputs are driven by ``BUFx4_ASAP7_75t_R`` and every output sees 5 fF. An input
budget is the time that the chip may take after the clock edge to bring the signal to the pin,
and an output budget is the time that the chip needs from the pin to its own register. The
minimum delay is 0 on every port, so the chip must not change an input before the clock edge that
samples it, and must hold an output path of at least its own hold time.

.. list-table::
   :header-rows: 1
   :widths: 12 46 14 14 14

   * - mode
     - ports
     - period
     - input
     - output
   * - ``func``
     - ``tag_``, ``status_``, ``rst_n``, scan ports
     - 1,000 ps
     - 400 ps
     - 400 ps
   * - ``func``
     - ``l2_``
     - 1,000 ps
     - 550 ps
     - 550 ps
   * - ``func``
     - ``sh_``
     - 1,000 ps
     - 450 ps
     - 450 ps
   * - ``shift``
     - every port
     - 10,000 ps
     - 4,000 ps
     - 4,000 ps

In ``func`` the constraints hold ``scan_en`` at 0. In ``shift`` it is free, so its switches into
and out of capture are timed at the shift period within the tester's 4 ns. Eleven outputs are
constant by design: ``l2_araddr[7:0]`` and ``l2_arlen[7:5]`` are 0 whenever ``l2_arvalid`` is high,
because records are 256-byte aligned and the record length has five bits. Their register is not
reset, so they hold their power-up values until the first read.

Reset
-----

``rst_n`` is a synchronous, active-low input. It is timed as data against ``clk`` with the 400 ps
budget, so the chip must deassert it synchronously to ``clk``. It must stay low for at least eight
cycles, so that the registered copy inside reaches every unit and opens every clock gate. The
handshake flops of every port take ``rst_n`` straight from the pin, and no port accepts a
transfer from the first edge at which it is sampled low. ``tag_ready`` is high again in the cycle
after the first edge at which ``rst_n`` is sampled high, and that cycle accepts a beat. The
interface document gives every port's edges.

``rst_n`` is also ARESETn of the L2 port. The chip must reset the block's L2 subordinate together
with the block, because the block forgets its outstanding reads at reset and takes any beat of an
earlier read as an error. The SRAM contents are not cleared, and every parameter record is fetched
again after reset.

Scan
----

Every flop is a scan flop (``SDFHx1``), stitched after placement into eight chains from
``scan_in[i]`` to ``scan_out[i]``. Route-2 has 13,291 flops in chains of 1,661 or 1,662. The
``SDFH`` cell shifts through its inverting ``QN`` output, so every flop inverts the chain data,
and a chain of odd length delivers its input inverted at ``scan_out``. The chain order follows
the placement, so the test patterns must be generated from the final netlist (``vit.v``), in
which each chain can be traced from its port through ``SI`` and ``QN``.

Shift runs at 100 MHz in mode ``shift``, with ``scan_en`` high. ``scan_en`` is also the test enable
of every clock gate, so all registers shift. The tester has 4 ns of each 10 ns period on every port.
``make scan-shift`` shifts a random pattern through every chain of the final netlist.

SRAM macros
-----------

The eight macros (two ``fakeram_256x64`` and six ``fakeram_256x128``) have a typical Liberty view
only, which is used at every corner. Every timing, power and IR figure that includes them, the
block's timing models at SS and FF among them, is therefore an estimate. Sign-off derates the macro
delays by 10% and their setup checks by 10% more. The macro power in the hand-off reports is that
of the typical view.

Open items
----------

The following stand in ``signoff/pending``, with the figures of run route-17 (the ECO on its
rebuilt block), whose sign-off run fails on the first three and on the ECO's own bound of 100
added cells (112 hold buffers).

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - item
     - figure (run route-17)
   * - routing
     - 65 corner spacing markers, each between a wire that the ECO routed again and a kept one
       (route-15: 63)
   * - DRC deck
     - 22 corner-to-corner markers on M2 (3) and M3 (19), at the same places (route-15: 16)
   * - ECO cells added
     - 112, against the ECO's own bound of 100
   * - clock tree
     - register insertion 391.9 ps and skew 117.8 ps at SS (route-15, the last run measured),
       against the plan's 350 ps and 50 ps

These are open for integration as well:

- The GDS breaks the corner spacing rule at those places until the ECO's route is mended.
- The clock tree misses the plan's targets, so the chip's tree balances to a later and wider pin
  than planned.
- Hold at the block's outputs is optimistic on the timing models, as described under hand-off
  views.
