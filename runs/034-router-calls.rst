Run 034: the router's own calls behind tools/
=============================================

The layout scripts called seven commands, five options and six methods and properties of timing and
database objects that the router has and OpenROAD lacks, and the routing stage read the overflow of the
repaired global route from one of the router's log messages. They now go through 15 procs of the router's
file in ``tools/``, which ``flow/setup.tcl`` sources from ``ROUTER_PROCS``. Each proc passes its arguments
to the call it stands for, so the scripts of ``flow/``, ``checks/``, ``eco/`` and ``constraints/`` keep to
OpenROAD's commands. Every layout stage and hand-off session depends on that file too, so a change to it
runs them again.

.. list-table:: Calls moved behind tools/
   :header-rows: 1

   * - scripts
     - what the call does
     - proc
   * - ``flow/place.tcl``
     - global placement with a fixed seed, routability-driven unless the level turns that off
     - ``place_globally``
   * - ``flow/place.tcl``, ``flow/cts.tcl``
     - layers of the reset spine and of the partitions' clock spine
     - ``route_nets_on_layers``
   * - ``flow/detail.tcl``
     - wire capacitance for the shared ties
     - ``signal_wire_capacitance``
   * - ``flow/cts.tcl``
     - the clock tree with its skew bound
     - ``build_clock_tree``
   * - ``flow/route.tcl``
     - end of the incremental global route, with its overflow read from the log
     - ``end_incremental_route``
   * - ``flow/route.tcl``
     - repair on extracted wires, with rerouting
     - ``repair_routed_design``
   * - ``flow/finish.tcl``, ``eco/splice_routes.tcl``
     - routing check without rerouting, and the wiring check
     - ``check_routes``, ``wiring_faults``
   * - ``flow/route.tcl``, ``flow/finish.tcl``, ``eco/splice_routes.tcl``
     - extraction rules, and extraction for timing
     - ``load_extraction_rules``, ``extract_for_timing``
   * - ``flow/finish.tcl``, ``eco/splice_routes.tcl``, ``eco/top_gds.tcl``
     - the GDS with the kit's and the partitions' cells
     - ``write_layout_gds``
   * - ``eco/held_route.tcl``
     - each shape of a held wire in turn
     - ``foreach_wire_shape``
   * - ``flow/handoff_setup.tcl``, ``flow/handoff_model.tcl``
     - a path end's common-path credit, required time and arrival
     - ``path_crpr_credit``, ``path_required_time``, ``path_arrival_time``

We show that what is left runs in OpenROAD with ``make ci-openroad-calls``, a new CI step. It runs
``checks/openroad_calls.tcl`` in OpenROAD, which reads every script of those four folders as Tcl reads it,
without running it. Each command is looked up among OpenROAD's commands, each option in the command's
usage, each object method among the wrapped classes and each property on an object of every kind in a
small timed design of the kit's cells. The methods called on one variable in one proc must all belong to
one class, and the properties read from it to one kind of object. That is how the path end's required
time and arrival were found, because OpenROAD has both names, but on paths only. A line that it can't
read, or a missing file or setting, fails. On commit 4bcba13:

.. code-block:: text

   openroad calls: 67 files, 183 commands, 163 options, 15 properties, 94 object methods checked, 15 procs of the router called, 0 failed

The check was seen to fail on a scratch copy of the scripts with four of the router's calls put back (a
command, an option, a path end's method and a path end's property). It failed on each of the four and
exited with 1. With an unclosed brace added instead, it failed on that file as unread, and without the
platform folder it failed because it had no objects to try the properties on. The tools folder keeps the
excerpt of that log.

.. code-block:: text

   openroad calls: 67 files, 185 commands, 166 options, 15 properties, 95 object methods checked, 13 procs of the router called, 4 failed
   openroad calls: 67 files, 183 commands, 163 options, 15 properties, 94 object methods checked, 15 procs of the router called, 1 failed

The layouts were built again from a clone of commit b4e8476 with an empty build folder: partitions to GDS
with their views, the top, then ``make eco`` for the exclusive-compare lane and top, with ``THREADS=4``
and the two grades side by side. That commit also holds the changes since release 1.3.1 (the lane's ways
per set from the macro ``ASOF_WAYS``, macros for synthesis, the four-way derivative and the floorplan's
mirrored columns, which no released level sets). The 900 MHz grade took 356 s and the 1 GHz grade 426 s.
Every GDS equals release 1.3.1's byte for byte (``cmp``), and so do the 56 DEF, netlist, SPEF, SDC, LEF
and Liberty files of the final databases and views. The routing stage still reads an overflow of 3 tracks
at the 900 MHz lane and none at the 1 GHz lane, as in release 1.3.1's logs.

.. list-table:: GDS against release 1.3.1 (built with ``THREADS=7``)
   :header-rows: 1

   * - layout
     - 900 MHz (bytes)
     - 900 MHz
     - 1 GHz (bytes)
     - 1 GHz
   * - asof_lane
     - 48,994,058
     - identical
     - 50,290,102
     - identical
   * - asof_dist
     - 31,216,134
     - identical
     - 32,339,334
     - identical
   * - asof_engine
     - 98,394,470
     - identical
     - 100,864,052
     - identical
   * - exclusive-compare asof_lane
     - 49,058,784
     - identical
     - 50,318,796
     - identical
   * - exclusive-compare asof_engine
     - 98,459,196
     - identical
     - 100,892,746
     - identical

The hand-off scripts are not run by those targets, so ``make handoff`` ran at both grades from a second
clone, of commit 8fda436, which also moves the path end's arrival. Its ten GDS are again identical, and so
are the 180 hand-off files of each grade, the slack records of the work folder included (logs left out).
The 900 MHz hand-off took 460 s and the 1 GHz one 539 s.

Not done or not checked:

- The README counted seven calls on timing and database objects. The check finds six, and a probe of
  the properties and timing calls of pins, path ends and clocks in an OpenROAD session on release
  1.3.1's lane found no seventh.
- The check types a receiver only by the calls on one variable in one proc. A method called on a
  bracket's result is checked by name alone, and an object that only the router can create is caught at
  the call that creates it, not at its methods.
- Options inside lists handed to a proc (the repair's argument lists) or taken from the environment (the
  ECO router's option, which stays in ``tools/tools.mk``), and properties named by a variable, are not
  looked up.
- ``runs/mtbf_paths.tcl`` runs in OpenSTA, not in the router, so it is outside the check. Run on it alone,
  the check passes.
- Sign-off was not run again, since every GDS is the released one, and CI was not run as a whole.
