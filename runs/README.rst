..
   ---------------------------------------------------------------------------
   README.rst : table of layout and sign-off runs
   ---------------------------------------------------------------------------

====
Runs
====

Each run that decided something has a record in this folder. The table
gives the layout figures of each; slack is at the slow corner with the late
derate, hold is the worst over the corners timed, and DRC counts the
router's markers (or the kit's deck where stated). A dash marks a figure
that the run did not reach.

.. list-table::
   :header-rows: 1
   :widths: 8 16 14 10 8 8 10 10 16

   * - Run
     - Level, commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (cells, um2)
   * - R01
     - partition testbench
     - simulation
     - -
     - -
     - -
     - -
     - -
     - -
   * - R02
     - both, synthesis trials
     - synthesis
     - -1.79 (estimate)
     - -
     - -
     - -
     - -
     - 2,013,903 (W = 20, with macros)
   * - R03
     - partition, W = 20
     - placement
     - +1.10
     - 0
     - -
     - -
     - -
     - 36,607 cells
   * - R03
     - top, W = 20
     - placement
     - +1.30
     - 0
     - -
     - -
     - -
     - 19,644 cells
   * - R04
     - partition, W = 20
     - GDS
     - +1.16
     - 0
     - +0.12
     - 0
     - 18, then 0
     - -
   * - R04
     - top, W = 20
     - GDS
     - +1.44
     - 0
     - +0.10
     - 0
     - 362,655 (supply vias)
     - -
   * - R06
     - partition, fce18a9
     - GDS
     - +1.03
     - 0
     - +0.08
     - 0
     - 0
     - 596,629 (cells without macros)
   * - R06
     - top, fce18a9
     - GDS
     - +1.98
     - 0
     - +0.12
     - 0
     - 0
     - 21,886 cells
   * - R07
     - partition, fce18a9
     - sign-off
     - +1.037
     - 0
     - +0.109
     - 0
     - 4 (M1.e), then 0
     - 596,629 (cells without macros)
   * - R08
     - top, fce18a9
     - sign-off
     - +1.98
     - 0
     - -0.610 (shift)
     - 0
     - 72 (M2.b, M4.b)
     - 21,886 cells
   * - R09
     - both, flat, fce18a9
     - own checks
     - +1.025
     - 0
     - -0.777 (shift)
     - -
     - -
     - -
   * - R10
     - partition, 6b78a87
     - sign-off
     - +1.04
     - 0
     - +0.11
     - 0
     - 0
     - 20,834 logic cells
   * - R10
     - top, 6b78a87
     - sign-off (not finished at this record)
     - +1.20
     - 0
     - +0.11 (shift, after ECO)
     - 0
     - 0 (router)
     - 23,786 cells
   * - R10
     - both, flat, 6b78a87
     - own checks
     - +1.025
     - 0
     - +0.100 (fast)
     - -
     - -
     - -
   * - R11
     - both, 735e78c
     - function checks
     - -
     - -
     - -
     - -
     - -
     - -
   * - R12
     - top, d0dce83
     - GDS and views
     - +1.96
     - 0
     - +0.10 (shift, after ECO)
     - 0
     - 0 (router)
     - -
   * - R12
     - both, views against flat, d0dce83
     - own check
     - -
     - -
     - -
     - -
     - -
     - -
   * - R13
     - top, c0d4f39 (R10 design)
     - sign-off, stopped
     - met (69 of 69)
     - 0
     - met
     - -
     - not finished
     - -
   * - R14
     - partition, 238aade
     - sign-off power, ir, slack
     - +1.005
     - 0
     - +0.109
     - 0
     - 0 (router)
     - 592,135 (cells without macros)
   * - R14
     - top, 2f82143
     - sign-off power, ir, slack
     - +2.188
     - 0
     - +0.126
     - 0
     - 0 (router)
     - -
   * - R14
     - both, flat, 2f82143
     - own checks
     - +1.006
     - 0
     - +0.109 (fast)
     - -
     - -
     - -
   * - R15
     - partition, 9916aea, clean
     - whole sign-off, PASS
     - +0.781 (recovery)
     - 0
     - +0.121
     - 0
     - 0 (deck)
     - 21,720 cells
   * - R15
     - top, 9916aea, clean
     - whole sign-off, FAIL (clocks, electrical)
     - met (72 of 72)
     - 0
     - met
     - 0
     - not reached
     - 13,213 cells
   * - R16
     - partition, b5a81a6, clean
     - whole sign-off, PASS
     - +0.781 (recovery)
     - 0
     - +0.121
     - 0
     - 0 (deck)
     - 21,720 cells
   * - R16
     - top, b5a81a6, clean
     - whole sign-off, FAIL (DRC, LVS)
     - +1.201
     - 0
     - +0.076
     - 0
     - 28 (deck, TM1.b)
     - 13,206 cells
   * - R16
     - both, flat, b5a81a6
     - own checks, PASS
     - +1.022
     - 0
     - +0.002 (shift, fast)
     - -
     - -
     - -
   * - R17
     - partition, b9074cb, clean
     - whole sign-off, PASS
     - +0.781 (recovery)
     - 0
     - +0.121
     - 0
     - 0 (deck)
     - 21,720 cells
   * - R17
     - top, b9074cb, clean
     - whole sign-off, FAIL (DRC)
     - +1.703
     - 0
     - +0.050
     - 0
     - 6 (deck, TM1.b)
     - 13,206 cells
   * - R17
     - both, flat, b9074cb
     - own checks, PASS
     - +1.022
     - 0
     - +0.073 (fast)
     - -
     - -
     - -
   * - R18
     - top, R17 build, 54bf294
     - sign-off power and ir
     - -
     - -
     - -
     - -
     - -
     - -
   * - R19
     - top, a54b8b1, trial build
     - sign-off drc alone, ERROR (deck killed)
     - -
     - -
     - -
     - -
     - not judged
     - -
   * - R19
     - partition, 43d044a, clean
     - whole sign-off, PASS
     - +0.781 (recovery)
     - 0
     - +0.121
     - 0
     - 0 (deck)
     - 21,720 cells
   * - R19
     - top, 43d044a, clean
     - whole sign-off, FAIL (electrical)
     - +1.754
     - 0
     - +0.074
     - 0
     - 0 (deck)
     - 13,206 cells
   * - R19
     - both, flat, 43d044a
     - own checks, PASS
     - +0.891
     - 0
     - +0.074 (fast)
     - -
     - -
     - -
   * - R20
     - top, 627a8fe, R19's build
     - sign-off by check, record
     - +1.754
     - 0
     - +0.074
     - 0
     - -
     - 13,206 cells
   * - R21
     - partition, 6c3a8b3, clean release
     - whole sign-off, PASS
     - +0.781 (recovery)
     - 0
     - +0.121
     - 0
     - 0 (deck)
     - 21,720 cells
   * - R21
     - top, 6c3a8b3, clean release
     - whole sign-off, PASS
     - +1.754
     - 0
     - +0.074
     - 0
     - 0 (deck)
     - 13,206 cells
   * - R21
     - both, flat, 6c3a8b3
     - own checks, PASS
     - +0.891
     - 0
     - +0.074 (fast)
     - -
     - -
     - -
   * - R22
     - top, trial against the guarded views
     - ECO, router not clean
     - -
     - -
     - +0.08 (shift)
     - 40,517 (ECO)
     - 461
     - 13,206 cells
   * - R22
     - partition, 27c0561, clean release
     - whole sign-off, PASS
     - +0.781 (recovery)
     - 0
     - +0.121
     - 0
     - 0 (deck)
     - 21,720 cells
   * - R22
     - top, 27c0561, clean release
     - whole sign-off, PASS
     - +1.754
     - 0
     - +0.074
     - 0
     - 0 (deck)
     - 13,206 cells
   * - R22
     - both, flat, 27c0561
     - own checks, PASS
     - +0.891
     - 0
     - +0.074 (fast)
     - -
     - -
     - -
   * - R23
     - partition, spare cells, trial build
     - sign-off logic, timing, layout, PASS
     - +0.922
     - 0
     - +0.113
     - 0
     - 0 (deck)
     - 21,720 cells, 960 spares
   * - R23
     - top, spare cells, trial build
     - sign-off groups, PASS
     - +1.315
     - 0
     - +0.068
     - 0
     - 0 (deck)
     - 13,206 cells, 720 spares
   * - R24
     - top, trial, guarded views in placement
     - ECO stopped (cells moved over 100 um)
     - -
     - -
     - -
     - -
     - -
     - 13,206 cells
   * - R24
     - top, trial, band density limit 85%
     - global route, overflow
     - -
     - -
     - -
     - congested
     - -
     - 13,206 cells
   * - R24
     - top, trial, spares, band closed at the pins
     - route, router not converging, stopped
     - -
     - -
     - -
     - -
     - 12 to 91
     - 13,206 cells, 720 spares
   * - R24
     - top, trial, band open along the edge
     - global route, 554 nets over 551 tracks
     - -
     - -
     - -
     - congested
     - -
     - 13,206 cells, 984 spares
   * - R24
     - partition, 26596af, release run stopped
     - partition sign-off, stopped (no power logs)
     - -
     - -
     - -
     - -
     - -
     - 21,720 cells, 960 spares
   * - R24
     - partition, b4cc045, clean release
     - whole sign-off, PASS
     - +0.922 (recovery)
     - 0
     - +0.113
     - 0
     - 0 (deck)
     - 21,720 cells, 960 spares
   * - R24
     - top, b4cc045, clean release
     - whole sign-off, PASS
     - +1.698
     - 0
     - +0.073
     - 0
     - 0 (deck)
     - 13,206 cells, 720 spares
   * - R24
     - both, flat, b4cc045
     - own checks, PASS
     - +0.964
     - 0
     - +0.061 (fast)
     - -
     - -
     - -
   * - R25
     - partition schedule model, ed281cd
     - model, not taken
     - -
     - -
     - -
     - -
     - -
     - about 24,200 cells (estimate)
   * - R26
     - both, 41a3185, release run stopped
     - partition sign-off PASS; stopped in the pool's sign-off (machine shut
       down)
     - +0.922 (recovery)
     - 0
     - +0.113
     - 0
     - 0 (deck)
     - 21,720 cells, 960 spares
   * - R26
     - partition, a42d3a2, clean release
     - whole sign-off, PASS
     - +0.922 (recovery)
     - 0
     - +0.113
     - 0
     - 0 (deck)
     - 21,720 cells, 960 spares
   * - R26
     - top, a42d3a2, clean release
     - whole sign-off, PASS
     - +1.698
     - 0
     - +0.073
     - 0
     - 0 (deck)
     - 13,206 cells, 720 spares
   * - R26
     - both, flat, a42d3a2
     - own checks, PASS
     - +0.964
     - 0
     - +0.061 (fast)
     - -
     - -
     - -
   * - R26
     - both, a42d3a2, before the hot-spot work
     - power and IR only (``make ir-before``)
     - -
     - -
     - -
     - -
     - -
     - 21,720 and 13,206 cells
   * - R27
     - pool RTL, 005a7bd, descriptor-field cases
     - simulation, budget and count cases fail, two probes harm later TBs
     - -
     - -
     - -
     - -
     - -
     - -
   * - R28
     - pool ECO, dc9342f to 8f5ffbb
     - fix on 22 spare cells, routed; sign-off PASS with ``--record``
     - +1.698
     - 0
     - +0.073
     - 0
     - 0 (deck)
     - 13,206 cells, 22 of 720 spares used
   * - R29
     - partition, 8f5ffbb, release run stopped
     - partition sign-off PASS with the lock not applicable (clone away
       from the locked files); stopped and run again as R29
     - +0.922 (recovery)
     - 0
     - +0.113
     - 0
     - 0 (deck)
     - 21,720 cells, 960 spares
   * - R29
     - partition, 42006bc, clean release 1.4
     - whole sign-off, PASS
     - +0.922 (recovery)
     - 0
     - +0.113
     - 0
     - 0 (deck)
     - 21,720 cells, 960 spares
   * - R29
     - top, 42006bc, clean release 1.4
     - whole sign-off of release 1.3's pool, PASS
     - +1.698
     - 0
     - +0.073
     - 0
     - 0 (deck)
     - 13,206 cells, 720 spares
   * - R29
     - top ECO, 42006bc, clean release 1.4
     - whole sign-off, PASS; own checks PASS but tap sources (script fault)
     - +1.698
     - 0
     - +0.073 (flat +0.061)
     - 0
     - 0 (deck)
     - 13,206 cells, 22 of 720 spares used
   * - R30
     - all three, 8c6045c, clean release 1.4
     - whole sign-off of the partition, release 1.3's pool and the ECO's
       pool, PASS; own checks PASS
     - +0.922 (recovery), +1.698
     - 0
     - +0.113, +0.073 (flat +0.061)
     - 0
     - 0 (deck)
     - as R29
