Run 028: reset budgets of the 900 MHz grade
============================================

Release 1.2 kept the 900 MHz grade byte for byte, so its reset assertion bound stayed at
+18.35 ps in flat timing at SS (+14.3 ps in the ECO revision, run 025), and the lanes' hold
repair kept four cells on ``rst_n`` (three HB1xp67 in series at the port and a BUFx4). This
release gives the grade the cure of run 023 as a whole: each partition's ``rst_n`` has a budget
of its own, and the top's reset settings (the synchronizer's flops two buffers nearer the root,
their removal repaired on extracted wires, the clears timed in the repairs) are now shared by
both grades in the top's settings, the 1 GHz grade keeping only its bound of 1,000 ps.

The maxima come from the 900 MHz top's own part of the path. In release 1.2, timed flat at SS,
it took 443.9 ps to the distributor and 548.5 ps to the lanes, of which 232.1 ps were delay
cells ahead of the synchronizer's clear (``rebuffer2707``, ``hold2820``, ``hold3984``). We
first took the 1 GHz figures, 330 and 550 ps, with minima of 30 and 45 ps, and built the grade
five times before the spare cells went in:

.. list-table:: Builds of the 900 MHz grade, before the spare cells
   :header-rows: 1

   * - build
     - change
     - result
   * - A1
     - budgets 550/45 and 330/30, the top's settings shared
     - the distributor's repaired global route overflowed by 108 tracks (allowance 10)
   * - B1
     - and 5% of M3 and M5 held back in the distributor, as at 1 GHz
     - flat: ``budget asof_lane rst_n minimum 45.0, earliest 44.8 ... margin -0.2`` at FF
   * - B2
     - the lanes' minimum 30 ps
     - flat passed (bound +85.8 ps), but the top took 342.4 ps to the distributor against 330
   * - B3
     - the distributor's maximum 390 ps
     - the distributor's final report read -9.6 ps on its outputs to the lanes
   * - B4
     - a 20 ps aim past the period at the distributor's last repair
     - every check of flat timing passed: setup +22.6 ps, hold +9.9 ps, bound +112.5 ps

The lanes' minimum fell to 30 ps because the synchronizer's lead moves the release at their
pins 34 ps earlier at FF (325.1 to 291.3 ps), and the rebuilt lane's tree ended 19 ps later.
The distributor's maximum rose to 390 ps because the rebuilt top's repairs, working against the
longer bound, left one 85 ps delay cell ahead of the clear and took 342 to 354 ps to its pin.
With 390 ps the distributor keeps the 141 ps to its ready outputs that it has at 1 GHz. The
20 ps aim of B4 covered the difference that run 027 then traced to its cause and removed, so the
release takes run 027's fix and not the aim. The derivation is in the specification, section
Reset budgets at 900 MHz.

On the release layouts with spare cells (run 029) the budgets hold with room. Flat timing at
SS gives a bound of +61.9 ps (+18.35 ps in release 1.2), and at FF the earliest release comes
61.4 ps after a lane's mean clock arrival and 74.0 ps after the distributor's, against minima
of 30 ps, and 66.8 and 79.4 ps in shift mode. The minima hold in shift mode too, since the
release there comes from the same synchronizer and spine (run 026). The bound is lower than in
B4 because the top differs from one draw to the next.

.. list-table:: ``rst_n`` fan-out of each partition, release layouts of run 029
   :header-rows: 1

   * - partition
     - buffers and inverters on the net's tree
     - of them hold cells
     - hold cells on other paths from ``rst_n``
   * - lane, 900 MHz (release 1.2: 4 hold cells on the tree)
     - 6
     - 1
     - 1 (behind the gate that merges ``flush_e3``)
   * - lane, 1 GHz
     - 4
     - 0
     - 0
   * - distributor, 900 MHz (release 1.2: 3)
     - 10
     - 0
     - 0
   * - distributor, 1 GHz
     - 6
     - 0
     - 0

One HB1xp67 is still on the 900 MHz lane's ``rst_n`` tree, against four in release 1.2. Its
paths keep 53.7 and 76.7 ps of hold at FF, so the repair on placement estimates put it in where
extraction shows no need. That is a miss of the target that the lanes' hold repair puts no
delay cell on ``rst_n``; it was not chased further, since the paths into the lanes kept +321.7 ps of the bound in B4. Nothing in the flow gates the count either. The figures come from
``make hold-sources`` and a walk of the net from the port.
