route-3: the closing run, through global route
===============================================

This run is ``make signoff`` from a fresh clone of commit ``352ae95`` with an empty build folder,
on the RTL of ``0ca1fba`` with ``dfc4f0a``. It brings the flow changes that the route-2 misses
called for, one for each class of violation, and it is the first run with the outline fixed at RTL
freeze. Stage times are wall-clock seconds from each stage's ``time.txt``. The run had reached the
detailed router's third pass when this record was written, so its routed figures are not here.

.. image:: route-3-groute.png
   :width: 100%

The picture (``flow/image.py`` on the global-route database) colours registers by unit; other
cells are grey, the macros dark, their keep-outs pink. The channel between the two tag buffers is
at the west edge's middle. The parameter cache's registers (blue) spread along the whole
north half.

Changes from route-2
--------------------

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - class
     - cause in route-2
     - change
   * - routing
     - the two tag buffers abutted, and their pins stood 0.36 um apart across the seam, where one
       M4 wire broke the spacing rule; the router spent the last 42 of its 47 passes on that
       violation
     - a 2.16 um channel between the buffers, in the floorplan
   * - hold
     - repair at FF only on estimated wires, and scan links between neighbours on leaves up to
       121 ps apart
     - chains stitched again by clock leaf after the tree; hold repaired with SS, TT and FF
       loaded at the tree and global-route stages
   * - setup
     - global-route parasitics read 31 ps optimistic against the extraction (-2.9 against -34.1 ps)
     - 40 ps of setup margin at global route, 30 ps at the tree
   * - slew
     - repair without margin on global-route parasitics, 39 pins over 320 ps after extraction
     - 10% slew and capacitance margin from placement on
   * - ECO
     - DRT-1231 at an untouched scan flop's ``SE`` pin stopped the ECO's router
     - the Makefile runs the ECO again with the failing pin's net rerouted too, three tries at most

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - stage
     - time (s)
     - result
   * - synth, floorplan, scan, place
     - 226, 135, 110, 290
     - 84,618 cells; outline as fixed, 56.0% at the floorplan; ``check_floorplan.py`` passes, tag
       buffers 2.16 um apart
   * - cts
     - 874
     - 13,291 scan flops on 1,760 clock leaves, 1,770 changes of leaf along the eight chains; before
       repair setup -103.2 ps and hold -120.6 ps on 1,675 endpoints; 27 cells from setup repair and
       4,495 hold buffers (6,403 in route-2), 1,104 of them on scan links; after repair setup
       +3.05 ps and hold -3.61 ps (placement parasitics)
   * - groute
     - 3,643
     - no overflow (M2 52.8%, M3 41.5%, M4 31.0%), 838,768 um (758,415 in route-2); 313 cells from
       electrical repair (146 slew nets), 40 from setup repair, 807 from hold repair, 5,302 hold
       buffers in all, 1,356 of them on scan links
   * - route
     - running
     - 26,871 violations after the first pass (65 minutes on twelve threads, peak 31.5 GB), 3,507
       after the second (86 minutes, peak 35.6 GB), 2,309 at 80% of the third at 15:20, when this
       record was written

Global route
------------

The repair on the global route's parasitics ended at +0.88 ps of setup (with the 40 ps margin) and
+0.02 ps of hold, but the stage's last report, after legalisation and the incremental reroute,
read much worse:

.. code-block:: text

   before repair:  worst slack max -350.71   worst slack min -42.76
   after repair:   tns max -3597.65   wns max -168.10   worst slack min -86.73
   _083005_/B                            320.00  612.27 -292.27 (VIOLATED)
   place5162/A                           320.00  507.82 -187.82 (VIOLATED)

A fresh global route of the saved database, outside the flow, read -188.1 ps of setup and
-51.8 ps of hold, with the worst slews at 325 to 411 ps. On placement parasitics the same database
reads -13.0 ps and -36.6 ps. The worst path in the fresh route runs from the replay queue's
``slots[13]`` to the slot array's ``unpinned[18]`` (the 64-way free-slot search). Its launch clock
arrives at 619 ps and its capture clock at 504 ps, and 72 ps of the difference lie on one clock
net, from ``clkbuf_2_2__f_u_param_cache.gated_clock`` to a leaf buffer that the tree stage moved
to the middle of its registers, with a 218 ps edge at the leaf's input. The data path adds
1,035 ps through a ``BUFx2`` with twelve loads and a chain of ``OR5`` gates. The long net
``net4686`` runs 160 um from a placement buffer at (20, 142) to its four loads at x = 181 um.

So the global route's parasitics disagree with the placement estimate by 150 to 200 ps on a few
paths, mostly on the clock, and the repair at global route does not hold once the nets are
rerouted. The detailed route's extraction will say which estimate was right. What was not checked
is whether route-2 had the same gap before its repair, since its log kept only the final figures.

The compare stage's placement was read from the global-route database (flop locations by name).
The slot array's 1,024 tag flops lie at x = 2 to 50 um and y = 85 to 155 um, beside the tag
buffers, and the eight tag copies sit among them, so the 64-way compare itself is compact. Its
results leave that area: the free-slot flags (``unpinned``) spread over x = 13 to 123 um, the
replay queue's slots lie at x = 123 to 169 um, and ``c2_varyings``, the endpoint of route-2's worst
path from ``g_tag_copy[3]``, at x = 76 to 165 um next to the plane banks. Both worst paths
therefore cross about 100 um of the north half after the compare. Keeping the compare's second
stage (C2) and the free-slot search beside the slot array, by a region or by registers on the way,
is the placement change that these paths point to. It is not yet made.

.. list-table::
   :header-rows: 1
   :widths: 30 12 29 29

   * - flops
     - count
     - x (um)
     - y (um)
   * - slot tags
     - 1,024
     - 2.3 to 50.3
     - 84.5 to 155.2
   * - tag copies 0 to 7
     - 128
     - 7.1 to 45.1
     - 84.2 to 149.3
   * - ``unpinned``
     - 64
     - 13.0 to 122.8
     - 135.0 to 155.0
   * - replay queue slots
     - 96
     - 123.1 to 168.8
     - 131.8 to 152.8
   * - ``c2_varyings``
     - 4
     - 76.2 to 165.3
     - 133.1 to 140.7

Clock tree
----------

``scripts/clock_tree.py`` on the tree stage (estimated wires) reads the registers at 471.9 to
600.4 ps at SS (mean 526.8 ps, skew 128.5 ps), against the targets of 350 ps and 50 ps derived in
the plan (Clock tree). Traced paths carry 9 and 16 ``BUFx16f`` delay buffers that the builder puts
into every branch of the root tree to match the deepest gated subtree. A trial on a copy of the
placed block with ``-no_insertion_delay`` lowered the mean to 428.6 ps but spread the registers
over 441.3 ps, and its hold repair took 9,369 buffers, so the trial was not taken into the flow.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - at SS
     - route-2, final block, extracted wires
     - route-3, tree stage, estimated wires
     - trial without insertion delay, tree stage
   * - register mean (ps)
     - 448.9
     - 526.8
     - 428.6
   * - register skew (ps)
     - 121.3
     - 128.5
     - 441.3
   * - hold buffers at the tree stage
     - 6,403
     - 4,495
     - 9,369

Open
----

* The routed figures, the ECO stage and the full sign-off run of this run.
* The gap between global-route and placement parasitics on clock nets, and the long nets from
  placement buffers far from their loads.
* The tree's insertion delay and skew, with the delay buffers in the root tree as the cause.
