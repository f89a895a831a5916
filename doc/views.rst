Hand-off views
==============

The routed ``zambezi_pct`` block is handed to the parent design as the views
below, which ``make views`` writes to ``build/views`` from the outputs of
``make finish-views``. Each timing model is written in an OpenROAD session of
its own that holds only its corner's libraries, with the final parasitics and
propagated clocks. Its constraints are ``constraints/func.sdc`` without the
``set_driving_cell``, because ``write_timing_model`` would count the clock
port's driving cell into every arc.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 22 38 40

   * - View
     - File
     - Source
   * - Layout
     - ``zambezi_pct.gds``
     - ``6_final.gds``, with the fakeregfile macros as black boxes
   * - Abstract
     - ``zambezi_pct.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, with the notch freed by
       ``scripts/views_lef_outline.py``, and the VDD and VSS pins on M9
   * - Timing models
     - ``zambezi_pct_ss.lib``, ``zambezi_pct_tt.lib``, ``zambezi_pct_ff.lib``
     - ``write_timing_model``, functional mode, with the supplies made pg_pins
       by ``scripts/views_liberty_supply.py``
   * - Netlist
     - ``zambezi_pct.v``
     - ``6_final.v``, without fillers, taps and decaps
   * - Parasitics
     - ``zambezi_pct.spef``
     - ``6_final.spef``, extracted with ``rcx_patterns.rules``, the kit's
       only rule set, so one file serves the SS, TT and FF models
   * - Mode constraints
     - ``zambezi_pct_func.sdc``, ``zambezi_pct_shift.sdc``,
       ``zambezi_pct_capture.sdc``
     - ``constraints/*.sdc``
   * - Written constraints
     - ``zambezi_pct_MODE_CORNER.sdc``, one for each mode and corner
     - ``write_sdc`` of OpenSTA after reading ``constraints/MODE.sdc`` on the
       final layout with the corner's libraries
   * - Manifest
     - ``views.txt``
     - ``scripts/views_manifest.py``

The mode constraints source ``/opt/signoff/sdc.tcl`` and must be read with
``::clock_tree_built`` set to 1, as a line at the top of each copy says. The
written constraints need neither. Their port budgets are given against the
clock pin of a register (``-reference_pin``) as the timer resolved them on the
final layout at that corner, so each corner has its own file.

Outline of the abstract
-----------------------

The block is an L. Its bounding box is 152.28 µm square, and the north-east
quarter (x and y from 76.14 µm to 152.28 µm) is a notch that the neighbouring
block occupies. The floorplan obstructs the notch on M1 to M9. The abstract
keeps the bounding box as its ``SIZE`` and states the L by its obstructions.
Every layer that the block uses is blocked over the L and left free over the
notch, as two rectangles:

::

    OBS
      LAYER M1 ;
       RECT  0 0 152.28 76.14 ;
       RECT  0 76.14 76.14 152.28 ;

``write_abstract_lef -bloat_occupied_layers`` blocks each such layer over the
whole bounding box, so ``scripts/views_lef_outline.py`` replaces every one of
these rectangles with the two of the L. The notch is the floorplan's
obstruction at a corner of the die, read from the database. The same session
also writes an abstract without the bloat, from which the notch's obstructions
are dropped, so that it holds only the block's own wires, pins and cells. The
script stops when one of those shapes, or a pin of the abstract, lies inside
the notch, and when the bloated abstract blocks a layer with anything other
than the whole die. Shapes may touch the notch's edges. On the routed design
of run signoff-12 (commit 05c5676, release 1.0), ``make views`` blocks 13
layers (LVTN, LVTP, SLVTN, SLVTP and M1 to M9), and none of the 20,781 shapes
of the block lies in the notch. On that of run signoff-21 (release 1.1) it
blocks the same 13 layers, and the 20,535 shapes lie clear of the notch, and
on that of run signoff-31 (release 1.2) the same 13 layers with 18,948 shapes
clear of it. On that of run signoff-33 (release 1.3, views at commit
69665aa) it blocks the same 13 layers with 19,184 shapes clear of it.

The kit's technology LEF defines no OVERLAP layer, so the outline cannot be
given as an overlap shape: an obstruction on ``OVERLAP`` reads with the
warning ODB-0176 (undefined layer). Note that the ``SIZE`` box covers the
notch, so the parent's floorplan must allow the neighbour's instance to overlap
it.

Supply pins of the timing models
--------------------------------

``write_timing_model`` gives VDD and VSS as input pins of zero capacitance.
``scripts/views_liberty_supply.py`` turns them into supply pins:

.. list-table:: Supply statements of each model
   :header-rows: 1
   :widths: 35 65

   * - Group
     - Statements
   * - ``library``
     - ``voltage_map (VDD, V)`` at the corner's ``nom_voltage`` (0.63 V SS,
       0.7 V TT, 0.77 V FF) and ``voltage_map (VSS, 0)``
   * - ``pg_pin ("VDD")``
     - ``voltage_name : VDD``, ``pg_type : primary_power``
   * - ``pg_pin ("VSS")``
     - ``voltage_name : VSS``, ``pg_type : primary_ground``
   * - Every ``pin`` and ``bus``
     - ``related_power_pin : "VDD"``, ``related_ground_pin : "VSS"``

The script parses the whole model and stops at the line of anything it cannot
read, such as an unclosed group or string, or a statement that is neither an
attribute nor a group. It also stops when the cell does not hold VDD and VSS
as bare pins, when the model already has a pg_pin or a voltage map, and when
its output does not parse back with the pg_pins and related pins in place.
OpenSTA reads a pg_pin as a port of direction ``power`` or ``ground``. On the
routed design of run signoff-3, each model relates 1,879 pins and 22 buses to
the supplies.

Checks
------

A run fails when an OpenROAD session fails, when a view is missing or empty,
when the abstract and models disagree as listed below, when a model does not
give VDD and VSS as pg_pins alone, or when from the SS to the TT to the FF
model the supply voltage does not rise or the mean clock-to-output delay does
not fall. ``flow/views_check.tcl`` reads the views as a parent reads them and
requires the following:

* The abstract and each model read with no warning and no error.
* The abstract's size is the bounding box of ``FLOW_DIE_SIDE``.
* Each blocked layer covers the L exactly, and no obstruction or pin lies in
  the notch, taken as the quarter from half the side to the side.
* Each model has exactly one port for every pin of the abstract. A ``POWER``
  pin is a pg_pin of direction power, a ``GROUND`` pin one of direction
  ground, and a signal pin is no pg_pin.

``make views-check-negative``, which ``make test`` runs, gives the check and
both scripts the small views in ``tests/cases``. The good pair, and the model
with plain supplies after ``scripts/views_liberty_supply.py``, must pass the
check, and each faulty copy must be rejected with the message below. The
outline script must turn the square abstract into the good one byte for byte
and refuse the abstract with a pin in the notch. The supply script must refuse
a model that has its pg_pins already.

.. list-table:: Faulty views of the negative check
   :header-rows: 1
   :widths: 34 36 30

   * - Case
     - Fault
     - Message
   * - ``views_model_plain_supply.lib``
     - VDD and VSS as input pins
     - ``VDD input instead of power``
   * - ``views_model_missing_port.lib``
     - no pin ``wb_valid``
     - ``no port for wb_valid``
   * - ``views_abstract_square.lef``
     - obstructions over the whole bounding box
     - ``over the notch``
   * - ``views_abstract_notch_pin.lef``
     - ``wb_ready`` on the east edge of the notch
     - ``pin wb_ready in the notch``
   * - ``views_abstract_overlap.lef``
     - the L also as ``OVERLAP`` shapes
     - ``undefined layer (OVERLAP)``

Development views
-----------------

Before the block is routed, ``make views VIEWS_DEVELOP=1
VIEWS_ODB=build/flow/3_place.odb VIEWS_SPEF= VIEWS_NETLIST=`` writes the
views from the placed database, with parasitics estimated from placement, and
skips the missing GDS. The manifest names these sources.
