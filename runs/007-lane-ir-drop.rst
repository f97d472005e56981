Run 007: the lane's IR drop, and the lane signed off
====================================================

Run 005 left the lane at 2.73% static drop on VDD and 2.66% on VSS against the partition's 2%,
at probe-copy macros on the north edge. We read the cause from the sign-off command's drop and
current maps of that run, at the worst macro (``u_probe_directory.g_macro[6]``, x 140.72 to
146.80 um). Only one core M5 VDD strap crossed it (x 141.43 um); the next one, at 146.83 um,
missed the macro's edge by 28 nm. That strap carried the macro's whole current of about 8 mA a
net from the M6 pins through three V5 vias and a two-cut V4 onto each of the eleven M4 rails,
which then ran 2.33 um to the middle of the macro, where the analysis draws its current. Fitting
the currents gives about 17.7 ohm a rail for V4 and M4, which is 17 of the 19.1 mV. V5 and M6
added little. So the drop came from a long M4 run from a strap off the macro's middle, not from
too few M6 straps.

The fix gives each register-file type a macro grid of its own: a pair of 0.216 um M5 straps
centred on the macro (VSS 0.156 um west of the middle, VDD 0.156 um east), bar vias to every rail
and up to the core's M6 straps. The vertical halo of the macro grids went from 0.54 to 0.24 um,
because with 0.54 a stacked macro's grid trimmed the straps off its neighbour's edge rail.

.. list-table::
   :header-rows: 1

   * - run
     - IR VDD
     - IR VSS
     - setup / hold at sign-off (ps)
     - router violations
     - global route use, all / M5 / M6
   * - run 005
     - 2.7263%
     - 2.6646%
     - +67.3 / +8.5
     - 0
     - 41.3% / 33.6% / 55.4%
   * - trial, M6 straps every 2.7 um
     - 0.36% (own estimate)
     - 0.41% (own estimate)
     - not run
     - 1,667
     - 47.3% / 43.6% / 58.9%
   * - final
     - 0.5254%
     - 0.53%
     - +49.7 / +8.6
     - 0
     - 40.6% / 33.2% / 54.0%

Denser M6 straps took 18% of M6's routing resources and left 1,667 router violations, so they
were dropped. The final grid's setup slack fell from +67 to +50 ps with the new placement. The
whole run then ended::

    SIGNOFF PASS asof_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

after one run with ``--record``, which wrote the lane's rows of ``runs/signoff.csv``. The
scan-chain check now follows the hold delay cells that repair puts into the chains (1,302 of
them drive scan inputs directly), and still fails on a cut chain.

Left open: the lane's analysis takes its M6 pins as ideal, so the M6 run from the top's M7
straps is counted at the top. Current density is not judged (the kit gives no limits; the
largest V5 via current is 3.26 mA). The hold slack of +8.6 ps leaves the record's 2% window at
0.17 ps, so any change of the layout needs a new record.
