LEF read-back
=============

The LEF abstract of the block is written by the router's abstract writer
from the routed database, in the slow-corner session of ``make handoff``.
Run lef-readback-1 wrote it for run 12 and for eco-1 and read each back into
the router, to see whether the notch stays free for the packet-input buffer.

Cause
-----

The writer gives the bounding box as the macro's ``SIZE`` and blocks every
layer over the whole of it, notch included::

   OBS
     LAYER M4 ;
      RECT  0 0 238.14 238.14 ;

Read back so, the block would take the notch on all 20 layers, and the top
could place nothing there. The read-back check refused this first abstract::

   lef readback: FAIL, the notch above x 119.07 and y 119.07 um holds 20 shapes, such as obstruction on LVTN

Fix
---

``flow/lef_outline.py`` replaces each obstruction that spans the bounding box
by the two rectangles of the L, taken from the DEF's die area. The
technology LEF has no ``OVERLAP`` layer, so no overlap polygon is added.
The read-back of both trimmed abstracts::

   lef outline: 20 obstructions trimmed to the L outline
   lef readback: block wqm, 238.14 by 238.14 um, 581 pins with 623 shapes, obstructions on 20 layers
   lef readback: the notch above x 119.07 and y 119.07 um is free on every layer

.. list-table::
   :header-rows: 1

   * - Abstract
     - Shapes in the notch
     - Pins
   * - as written, run 12
     - 20 obstructions
     - 581, none in the notch
   * - trimmed, run 12
     - none
     - 581, none in the notch
   * - trimmed, eco-1
     - none
     - 581, none in the notch
   * - trimmed, eco-5 (run lef-readback-2)
     - none
     - 581, none in the notch
   * - trimmed, lane-11 (run lef-readback-3)
     - none
     - 581, none in the notch
   * - trimmed, base of run 17 (run lef-readback-4)
     - none
     - 581, none in the notch
   * - trimmed, eco-10 (run lef-readback-4)
     - none
     - 581, none in the notch

The two revisions give the same pins and obstructions, with the ECO of
eco-1 and with the equivalent ECO of eco-5::

   lef readback: block wqm, 238.14 by 238.14 um, 581 pins with 623 shapes, obstructions on 20 layers
   lef readback: the notch above x 119.07 and y 119.07 um is free on every layer

Run lef-readback-3 wrote the views of the completion lane's base (run
lane-11) with ``make handoff-wqm`` at two threads, and its abstract reads
back as the frozen design's did, with the same pins and obstructions::

   lef outline: 20 obstructions trimmed to the L outline
   lef readback: block wqm, 238.14 by 238.14 um, 581 pins with 623 shapes, obstructions on 20 layers
   lef readback: the notch above x 119.07 and y 119.07 um is free on every layer

The ECO revision on that base (run eco-6) has no GDS, because its route did
not close, so ``make handoff`` stops at the ECO and the revision's views and
read-back were not made.

Run lef-readback-4 is ``make -j 3 handoff-wqm_eco handoff-wqm`` on the
layout of run eco-10 and its base (a copy of run 17's routed database, the
layout of lane-11), with the files of commit 490998f. It wrote every view of
both revisions: GDS, the LEF abstract, Liberty models and SPEF at the slow,
typical and fast corners, the scan-inserted netlist, the SDC of ``func``
and ``shift`` and both pin orders. Both abstracts read back with the same
pins and obstructions as before::

   lef outline: 20 obstructions trimmed to the L outline
   lef readback: block wqm, 238.14 by 238.14 um, 581 pins with 623 shapes, obstructions on 20 layers
   lef readback: the notch above x 119.07 and y 119.07 um is free on every layer
   pin order: 345 core-fabric pins, 130 packet-input pins
   handoff: wqm_eco written to .../build/handoff/wqm_eco

Run handoff-19 is ``make handoff`` at four threads on the build of run 19
(the clean checkout of commit 2526a6d, release 1.0). Make found every stage's
inputs unchanged, wrote the views of both revisions, and both abstracts read
back with the notch free, in the same lines as above. The LEF abstracts,
the Liberty models of all three corners, the SPEF of the slow corner, the
SDC of ``func`` and the core-fabric pin order that were compared are the
same files as those of lef-readback-4, since the layouts are the same.

The check also refuses the small hand-made abstract in ``tests/cases/lef_bad``
(``make lef-readback-bad``). Not checked: placing the block and a buffer in
its notch in a top design, and the abstract against the GDS.
