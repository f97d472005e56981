Run 013: closure review
=======================

With every level of both revisions signed off (runs 007, 008, 011 and 012), a read of the
design as its owner would hand it over found five items: the outline goals that the locked
limits now carry, the reset bound's thin margin, mutants that survived without a test or a
reason, a make include that named the layout tool, and size figures that were still the
plan's. This run fixed each at its cause. Only the top's layout changed; the lane and the
distributor rebuild byte for byte from the same commit, and so does the ECO lane.

Reset bound
-----------

The reset bound holds the assertion of ``rst_n`` to one core cycle from the port, so that the
readies fall in the cycle in which ``rst_n`` falls and every register has its reset at D by the
next edge. In flat timing it passed by +2.9 ps in the base and +0.4 ps in the ECO revision, on
``rst_n`` through the core reset synchronizer's clear into lane 3's set-order registers. The
path as built::

    u_core_reset_sync.second_stage/QN     250.8   (after 112 ps of hold cells ahead of its clear)
    _06297_/Y  (OA222, test-mode bypass)   295.6
    _06751_/Y  (last inverter)             347.6
    rebuffer748/Y  (BUFx3, fan-out 35)     448.4   north strip, x 80 um
    rebuffer762/Y  (BUFx4f, fan-out 35)    513.6   north strip, x 110 um
    load_slew966/Y                         578.9   east column, y 262 um, drives lanes 0 and 1
    rebuffer3382/Y                         637.7   east column, y 156 um, drives lanes 2 and 3
    u_lane3/.../order_q[1]/D              1087.1   required 1090.0

The synchronizer and its gates sit at the north end of the west channel, under ``rst_n``. The
lanes' reset pins are on their east edges, about 390 um of wire away. Synthesis gave the lanes
the same net as the top's own 1,156 registers, and the repairs hung the four lane pins at the far
end of the buffer tree that resets those registers, behind two buffers with 35 loads each. The top
spent 342 ps between the bypass gate and lane 3's pin, and the lane's own 450 ps from its pin to
the register (its input budget, signed off with the lane) left 3 ps.

The place stage now builds a reset spine for the lanes before placement. The synchronizer's last
gate keeps two loads, a buffer for the top's own reset loads and the first of three BUFx16f that
drive only the four lane pins: one beside the gate, one at the east end of the north strip and one
at the pins' centroid in the east column. The spine's nets route on M6 and M7, above the
partitions, and the repairs leave the spine alone. A first version put the spine on the shared
net after placement and let the repairs size it, which hung it on the same tree (-52.1 ps); a
second kept the buffers' size, and only with the synchronizer's net split did the spine start at
the gate. The lanes' and the distributor's layouts are unchanged, so the fix is in the top's own
database and serves both revisions.

.. list-table:: Flat timing, worst reset-bound slack and worst slack of the engine (ps)
   :header-rows: 1

   * - revision, mode and corner
     - reset bound, before
     - reset bound, after
     - engine setup, after
     - engine hold, after
   * - base, func SS
     - +2.9
     - +113.0
     - +4.8
     - +20.7
   * - base, func FF
     - +351.2
     - +330.8
     - +308.1
     - +10.0
   * - base, shift SS
     - (no bound)
     - (no bound)
     - +3296.0
     - +20.7
   * - base, shift FF
     - (no bound)
     - (no bound)
     - +3636.2
     - +10.0
   * - ECO, func SS
     - +0.4
     - +113.0
     - +4.8
     - +20.7
   * - ECO, func FF
     - +351.2
     - +330.8
     - +308.1
     - +10.0

"Before" is the layout of run 011 (run 012 for the ECO), timed again by ``make flat-timing`` on a
copy of those files; "after" is this run's. The bound's worst path at SS is now ``rst_n`` through
the distributor to the ready outputs (+113.0 ps); into the lanes it passes by 168 to 178 ps. The
engine's worst setup flat is no longer the reset but the distributor's own path into
``head_outside`` (+4.8 ps flat, +10.3 ps in the distributor's own sign-off), which this run did
not touch. The shift mode has no bound: there the resets bypass the synchronizers and are timed
as inputs.

The synchronizer's second stage still has 112 to 154 ps of hold cells ahead of its clear. They
serve the removal check at the synchronizers, which the sign-off times in the shift mode against
a clock that reaches the synchronizer about 25 ps after the registers' mean. A synchronizer on an
earlier clock branch would need fewer; this run left them, since the spine gave margin enough.

Top sign-off
------------

Every configuration then had a whole run on this run's files: the lane, the distributor and the
ECO lane with their records unchanged, and the top and the ECO top with ``--record``::

    SIGNOFF PASS asof_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS asof_dist: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS asof_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS asof_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS asof_engine_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

A first pair of top runs was started together with the partitions' runs. The partitions' folders
were then empty, so the levels check failed (``no run of its own has judged this GDS``) and the
power check counted the partitions at nothing (2.4 mW recorded). The top's runs were repeated
once the partitions' runs had passed, and their records replaced the wrong ones.

.. list-table:: The top's sign-off figures
   :header-rows: 1

   * - figure
     - run 011
     - this run, base
     - this run, ECO
   * - setup at SS
     - +33.2 ps
     - +40.6 ps
     - +40.6 ps
   * - hold
     - +11.9 ps
     - +12.4 ps
     - +10.1 ps
   * - cell area of the top's own cells
     - 1,177.5 um2
     - 1,228.6 um2
     - 1,228.6 um2
   * - wire length
     - 117,840 um
     - 120,990 um
     - 120,990 um
   * - power
     - 564 mW
     - 564.1 mW
     - 564.1 mW
   * - static IR drop
     - 0.87% of 1%
     - 0.87% of 1%
     - 0.87% of 1%
   * - clock insertion at SS, skew, port register skew
     - 304.4, 20.4, 12.9 ps
     - 297.9, 24.1, 13.9 ps
     - 297.9, 24.1, 13.9 ps
   * - coverage of lines and branches
     - 
     - 99.2%, 97.2%
     - 99.3%, 97.2%

Cell area grew 4.3% (the four BUFx16f and more hold cells at the synchronizer), wire length
2.7%. Both left the 2% window of the record, so the records were renewed.

Outline goals and the lock
--------------------------

The locked limits now carry each level's outline at RTL freeze as a goal on ``die_area_um2``.
The project's copies were replaced by the locked files unchanged. The built outlines are within
every goal (lane 10,249.2 of 10,250 um2, distributor 5,341.3 of 5,342, top 59,982.6 of 59,983),
and the lock and goals checks pass in the whole runs of all five configurations below.

Mutants
-------

The bench accepted any length of the ready hold around a register write. A new run,
``+test=drain``, predicts from the bench's distributor model the cycle in which the readies rise
again (14 cycles after the distributor is first idle, by the specification's register block) and
fails on an early or late release. It catches the distributor's three idle-logic survivors (22,
95 and 97), each on all of seeds 1 to 20, while the design passes seeds 1 to 40, and a copy with
one more settle cycle fails it too. The other nine runs print the same lines as before.

.. list-table:: Mutants caught, all and control
   :header-rows: 1

   * - configuration
     - before
     - after
   * - asof_lane
     - 29/30, 18/20
     - 29/30, 18/20
   * - asof_lane_eco
     - 30/30, 18/20
     - 30/30, 18/20
   * - asof_dist
     - 28/30, 18/20
     - 29/30, 20/20
   * - asof_engine
     - 30/30, 18/20
     - 30/30, 18/20
   * - asof_engine_eco
     - 30/30, 18/20
     - 30/30, 18/20

The survivors that stay cannot change any port in any cycle under the interface's rules. Each
was read in the RTL, and the boundary cases were tried on scratch copies of the bench.

* Run-memory read enable stuck at 1 (lane 100, engine 103, both revisions). A macro then also
  reads when the lane does not. The entry search uses the run memory's output only in the cycle
  after a real read of the selected bank (``read_bank_q`` loads only on ``read_enable``), only
  when the probe matched a way, and an outside-window probe's stale data is zeroed by the result
  stage, which reports ``OUT_OF_WINDOW``. An extra read, and the unknown value of a read during a
  write to the same row, never reaches a port.
* ``lookup_valid`` without its reset (lane 102, both revisions). Its input ``valid_e5`` is reset,
  so the register is 0 after the second edge in reset, and the registers a stale
  ``lookup_valid`` could load in between are reset or reloaded before use. The mutant shows only
  if the lane sees a reset over a single ``clk`` edge. In the functional mode the synchronizer
  gives the lane at least two edges, even for a glitch, and in test mode the interface requires
  80 ns. A scratch bench with a one-edge reset in test mode shows it; that reset is outside the
  interface, so no run was added.
* ``withdrawn`` never set (engine 109, both revisions). It differs from the synchronized request
  only if the ring request falls during an access and rises again before the access finishes,
  which needs a ring reset shorter than the longest access (about 28 cycles, 31 ns). The minimum
  ring reset is 80 ns. No register reads ``withdrawn`` back.
* ``compare_exclusive`` stuck at 0 (lane 17, base only). In the base the net is a tie to 0, so the
  mutant equals the design; the command's proof ended undecided, so it stays listed. The ECO's
  exclusive run catches it.
* A crossbar output clock gate's test enable stuck at 1 (distributor 1). The register then loads
  every cycle, but the lane takes those inputs only when they are valid. A copy with every
  crossbar gate forced on passes every run.

Tool names
----------

``eco.mk`` called the layout tool with its options. The tools' make include now has one macro
that runs any layout script with a level's settings, and ``eco.mk`` calls that. A search of every
committed file outside ``tools/`` for the four tools' names finds none.

Sizes
-----

``make cell-counts`` counts each level in one way: synthesized kit cells, and placed kit cells
without taps and fill, with hold, clock and tie cells apart. The specification's size table now
gives the plan beside the built design:

.. list-table:: Cells by level (base revision, this run's layouts)
   :header-rows: 1

   * - level
     - planned
     - synthesized
     - placed
     - hold, clock, tie
     - placed without them
   * - lane
     - 20,000
     - 16,780
     - 23,228
     - 2,055, 606, 1,236
     - 19,331
   * - distributor
     - 22,000
     - 14,750
     - 21,621
     - 3,161, 259, 0
     - 18,201
   * - top, own cells
     - 10,000
     - 5,279
     - 9,288
     - 1,171, 103, 9
     - 8,005
   * - engine
     - 112,000
     - 87,149
     - 123,821
     - 12,552, 2,786, 4,953
     - 103,530

The reasons for each difference are given in the specification, section Sizes and margins.

Failed or unchecked
-------------------

* DRC ran on the command's sample of windows, as in every run before.
* The engine's flat setup margin is now the distributor's own +4.8 ps (+10.3 ps alone), left as
  it was.
* The drain run alone times the ready hold exactly; the other runs accept any length.
* Survivors 102 and 109 were shown on scratch copies only, with resets shorter than the
  interface allows.
