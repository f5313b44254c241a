Macro orientation
=================

The plan turned each macro by 90 degrees so that its 84 um pin edge faced the central logic
band. On the first floorplan the power grid for the turned macros landed (M6 straps with
stacked vias down to the macros' M4 stripes, 324 vias per net per macro, a clean grid check),
but the router found no access point for any pin of a turned macro. It reported DRT-0073 on
all 10,460 macro pins, in both turned orientations, with the pins on tracks.

The floorplan fell back to the plan's alternative of upright macros, in two rows of ten in facing pairs.
A routing trial of the upright arrangement reached every pin. It left 32 spacing markers
between macros standing back to back 14 nm apart, which a gap of 0.096 um removed.

.. list-table::
   :header-rows: 1

   * - Arrangement
     - Grid check
     - Pin access
   * - Turned (R90, R270)
     - clean
     - none of 10,460 pins
   * - Upright (R0, MY)
     - clean
     - every pin, 32 spacing markers before the gap fix

The upright rows take 168 um of the core's 274 um height, and the logic band between them is
105.6 um tall. The through-bus could not cross in one 14 um channel (3,462 nets against 2,486
tracks in the trial's global route), so its two halves cross over the two rows, with their
register stages in each row's middle channel. This is an architecture change against the plan,
and it is entered in the design review table.
