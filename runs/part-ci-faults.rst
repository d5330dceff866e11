part-ci-faults: the CI stages on faulty inputs
==============================================

``make part-gpl`` and the floorplan check were each run once on an input
with one fault, at ``2be088a``, to see them fail. Every fault stopped the
run with a non-zero exit at the stage named.

+--------------------------------+--------------------+---------------------------------------+
| Fault                          | Stage that stops   | What it printed                       |
+================================+====================+=======================================+
| ``set_false_path -to           | floorplan          | ``port 'no_such_port' not found``,    |
| [get_ports no_such_port]``     |                    | stopped at the constraint's line      |
| added to the constraints       |                    |                                       |
+--------------------------------+--------------------+---------------------------------------+
| ``act_credit`` left without an | floorplan          | ``check_setup: 1 unconstrained        |
| output delay                   |                    | endpoint(s), first act_credit``       |
+--------------------------------+--------------------+---------------------------------------+
| M2 to M5 vias left out of the  | power grid         | ``Check connectivity failed on VDD``, |
| grid                           |                    | 608 pieces of VDD cut off             |
+--------------------------------+--------------------+---------------------------------------+
| bank 4 placed 0.012 um off its | floorplan check at | ``check macros: FAIL, ... is off the  |
| grid step                      | global placement   | track and site grid``                 |
+--------------------------------+--------------------+---------------------------------------+
| bank 4 placed R90              | floorplan          | the placer refused it outside the     |
|                                |                    | core, before the check                |
+--------------------------------+--------------------+---------------------------------------+

The floorplan check alone was also run on three edited copies of
``build/spmm_part/gpl.def``:

+------------------------------------+---------------------------------------------------+
| Copy                               | Result                                            |
+====================================+===================================================+
| bank 4 turned to ``W`` (R90)       | ``check macros: FAIL, ... is R90; ... lies        |
|                                    | outside the core``                                |
+------------------------------------+---------------------------------------------------+
| ``scan_out[0]`` moved to the south | ``check pins: FAIL, scan_out[0] off the north and |
| edge                               | east edges``                                      |
+------------------------------------+---------------------------------------------------+
| VDD joined to no cell pin          | ``check supplies: FAIL, 21175 supply pins open``  |
+------------------------------------+---------------------------------------------------+

Each run ended with ``floorplan check: 1 check(s) failed`` and exit 2, and
the unchanged DEF passed every check.
