Run 017: register-file clocks ahead of the registers
====================================================

Counted by source (``make hold-sources``, the worst path through each hold cell at FF), release
1.0's lane had 2,055 hold cells: 1,363 on scan links (run 018), 328 on register-file write data,
18 on write and 14 on read addresses, about 290 on input ports (run 019) and 42 between
registers. The register files were not the main source, but their inputs were the one that a
change of the clock could remove.

Cause
-----

A register file holds its inputs for 50 ps after the clock at every corner (its model is
typical only). Its write data comes from registers on gated branches, which the tree made early.
The worst such path at FF in release 1.0 (late capture clock, early launch)::

    139.0 ^ u_insert_loop.run_write_data[11]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    183.3 ^ u_insert_loop.run_write_data[11]$_DFF_P_/QN
    198.5 v _17988_/Y (INVx3_ASAP7_75t_R)
    230.8 v hold5124/Y (BUFx2_ASAP7_75t_SL)
    231.5 v u_run_memory.g_bank[1].g_entry[0].u_ram.u_macro/wdata_in[11]
    164.9 ^ u_run_memory.g_bank[1].g_entry[0].u_ram.u_macro/wclk
     50.0   library hold time, 217.5 required, slack 14.0

The register file's clock came 26 ps after the launching register's here, and clock to pin
without the cell was about 60 ps against 50 ps of hold, 8 ps of uncertainty and the repair's
margin, so nearly every write-data bit took a cell. Writes had 465 ps of setup at SS, and the
paths through the register files' read data 118 ps or more, so the clock could come earlier.

Tries
-----

1. A clock latency on the register files' clock pins before the tree, which the tree builder can
   build as skew. With +40 ps the register files ended at the registers' mean (172 ps against
   169 ps at FF after the tree), and with -40 ps they ended later than before (174 to 183 ps
   after routing), while the tree as a whole came out later (285 to 309 ps at SS against
   247 ps). That lane routed with 2,755 hold cells and +21.3 ps of setup in the flow's report.
   Dropped.
2. A tighter skew bound for the whole tree (10 ps instead of 25 ps). The tree's skew fell to
   12.7 ps and hold cells to 1,986, but those on write data stayed (381) and the tree took 175
   more buffers. Not taken: it does not move the register files against the gated branches.
3. After the tree, each register file's clock pins on one net move to a BUFx4 of their own, fed
   from the net two buffers nearer the root than their leaf. The register files came only 7 ps
   ahead of the registers' mean, since the new buffer adds back most of a level.
4. The same, three buffers nearer the root. Taken.

Results
-------

``flow/cts.tcl`` moves the pins right after the tree and before any repair (``macro_clock_lead``
in the lane's settings)::

    cts: 44 register-file clock nets hung 3 buffers nearer the root

.. list-table:: One lane, routed (base revision, commit 32d3044)
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - hold cells on write data, write and read addresses
     - 360 (328, 18 and 14)
     - 101 (82, 11 and 8)
   * - register-file clock against the registers' mean, FF
     - 9 ps before to 8 ps after
     - 16 to 35 ps before
   * - the same, SS
     - 17 ps before to 10 ps after
     - 38 to 54 ps before
   * - worst hold at register-file pins, FF
     - +14.0 ps
     - +22.6 ps
   * - worst setup into register files, SS
     - +465.2 ps
     - +443.9 ps
   * - worst setup through register-file read data, SS
     - +118.5 ps
     - +129.4 ps

Arrivals are the middle of early and late at each clock pin, against the mean of the registers'
(151.6 and 144.8 ps at FF, 245.0 and 234.1 ps at SS). The sign-off clock check (slew at clock
pins, skew at port registers) passes on the lane. All figures that touch the register files rest on their typical-only models with the 10% derate.
