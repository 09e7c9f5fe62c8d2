====
Runs
====

Every run that decided something has a record beside this table. Slacks
are at SS (0.63 V, 100 C) for setup and FF for hold, with 5% OCV and the
specification's uncertainty. Until a clock tree exists they are taken with
ideal clocks and estimated wires, so they are placement figures and not
sign-off figures. Overflow is the global placer's final density overflow.
From R8 on, slacks are taken with extracted parasitics and a built clock
tree. They are sign-off's for R8, R9, R11, R13 and R14, the flow's final
report for R10 and R17, and flat timing of both levels for R12
and R16, on which no sign-off was run. Up to R12 overflow is the global router's edges short of
real tracks. From R13 on it is the router's tracks over its adjusted
capacity (each layer's tracks less the 25% that the flow leaves to
detailed routing) where detailed routing starts, that is after the
incremental routes behind repair, as ``make route-overflow`` reads it. The
figures of R13 and R14 were read again, by level, from R14's logs, whose
layouts equal R13's. R19 gives sign-off's
slacks of both levels with flat timing beside them.

.. list-table::
   :header-rows: 1
   :widths: 8 10 11 15 9 9 9 9 6 14

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - R1
     - before 25dc1da
     - rls_engine
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 35,517 cells
   * - R2
     - 25dc1da
     - rls_engine
     - synthesis
     - -38.4
     - -1,094
     - \-
     - \-
     - \-
     - 31,117 cells, 8,838 um²
   * - R3
     - 2ab6862
     - rls_engine
     - detailed placement
     - +48.6
     - 0
     - +1.0
     - 0.0998
     - \-
     - 118.368 x 152.28 um, 54.9%
   * - R4
     - before 983fbe9
     - howse_eq
     - detailed placement
     - -310
     - -4,400
     - \-
     - 0.0995
     - \-
     - 558.792 x 508.950 um
   * - R5
     - 2ab6862
     - howse_eq
     - global placement
     - -89.0
     - -844
     - +15.9
     - 0.0992
     - \-
     - 529.416 x 508.950 um
   * - R6
     - 2ab6862
     - howse_eq
     - detailed placement
     - +6.8
     - 0
     - +13.2
     - 0.0992
     - \-
     - 15,563 cells, 4.9% of the top's rows

   * - R7
     - b76f912
     - rls_engine
     - clock tree (global route stopped)
     - \-
     - \-
     - \-
     - \-
     - \-
     - 1,563 SRAM pins off track
   * - R8
     - b76f912
     - rls_engine
     - GDS, whole sign-off
     - +49.1
     - 0
     - +10.9
     - 0
     - 0
     - 9,837 um², 56%
   * - R9
     - d749165
     - rls_engine
     - GDS, SIGNOFF PASS
     - +49.1
     - 0
     - +10.9
     - 0
     - 0
     - 9,837 um², 56%
   * - R10
     - 79128e0
     - howse_eq
     - GDS merged, flat timing
     - +16.7 (flat +8.4)
     - 0
     - +11.5 (flat +5.5)
     - 0
     - open
     - 147,448 um², 55%
   * - R11
     - bf60cd2
     - howse_eq
     - GDS merged, whole sign-off
     - +39.6 (flat -1.7)
     - 0 (flat -1.7)
     - +9.7 (flat +10.3)
     - 0
     - 0 (541 windows)
     - 2,925 um² of the top's own cells
   * - R12
     - 0d0ec7e
     - both
     - routed, flat timing (no sign-off)
     - flat +8.4
     - 0
     - flat +8.8
     - 8
     - \-
     - 13,662 top cells synthesized
   * - R13
     - 5eb2dfe
     - both
     - GDS merged, whole sign-off of both levels
     - +55.0 (flat +42.2)
     - 0
     - +9.3 (flat +10.3)
     - 102 partition, 0 top
     - 0
     - 3,162 um² of the top's own cells
   * - R14
     - 94f968b
     - both
     - release 1.0, ``make signoff`` in one go from a clean checkout
     - +55.0 (flat +42.2)
     - 0
     - +9.3 (flat +10.3)
     - 102 partition, 0 top
     - 0
     - DEF files and netlists identical to R13
   * - R15
     - db8f54b
     - both
     - R14's layouts rebuilt twice, GDS without dates, hand-off
     - flat +42.2
     - 0
     - flat +10.3
     - 102 partition, 0 top
     - \-
     - DEF files and netlists identical to R14
   * - R16
     - b9d8ad3
     - both
     - R14's layouts rebuilt, flat timing with the capture run, hand-off
     - flat +42.2
     - 0
     - flat +10.3
     - 102 partition, 0 top
     - \-
     - DEF files and netlists identical to R14
   * - R17
     - 74cc50f
     - both
     - GDS merged, flat timing (no sign-off)
     - +39.1 partition, +31.0 top (flat +25.1)
     - 0
     - +11.0 partition, +8.2 top (flat +11.0)
     - 0
     - 0
     - 9,856 um² partition, 56%
   * - R19
     - see record
     - both
     - spare cells in both levels, GDS merged, sign-off's timing and layout
       groups of both levels
     - +44.5 (flat +33.1)
     - 0
     - +8.1 (flat +10.1)
     - \-
     - \-
     - 672 and 420 spare cells, 5,173.6 um² in the partition
   * - R18
     - 55a193d
     - top
     - clock balance on global routes at SS and FF, returns' minimum delay
     - top +50.7 (flat +42.2)
     - 0
     - top +10.3 (flat +10.3)
     - \-
     - \-
     - 5,524 hold buffers in the top
   * - R20
     - 13f9131
     - both
     - release 1.1 put together, record run of both levels
     - +44.2 partition, +28.4 top (flat +22.2)
     - 0
     - +10.2 partition, +9.8 top (flat +10.5)
     - 0 partition, 3 top
     - 0
     - 36,618 and 25,672 placed cells
   * - R21
     - c3e31dd
     - top
     - the top with its port buffers, record run of the top
     - +53.8 top (flat +33.7)
     - 0
     - +10.3 top (flat +10.5)
     - 0 partition, 4 top
     - 0
     - 36,618 and 25,534 placed cells
   * - R22
     - 8803c10
     - both
     - release 1.1, ``make signoff`` in one go from a clean checkout
     - +44.2 partition, +53.8 top (flat +33.7)
     - 0
     - +10.2 partition, +10.3 top (flat +10.5)
     - 0 partition, 4 top
     - 0
     - DEF files, netlists and GDS identical to R20 and R21
   * - R23
     - 2d52908
     - top
     - the top's overflow cleared, record run of the top
     - +41.0 top (flat +19.6)
     - 0
     - +10.0 top (flat +10.1)
     - 0 partition, 0 top
     - 0
     - 36,618 and 25,836 placed cells
   * - R24
     - 9ac940f
     - both
     - release 1.1, ``make signoff`` in one go from a clean checkout
     - +44.2 partition, +41.0 top (flat +19.6)
     - 0
     - +10.2 partition, +10.0 top (flat +10.1)
     - 0 partition, 0 top
     - 0
     - DEF files, netlists and GDS identical to R20 and R23
   * - R25
     - 0abf0b5
     - top
     - release 1.2's metal change on 1.1's routed top, record run of the change
     - +41.0 top (flat +19.7)
     - 0
     - +10.0 top (flat +10.1)
     - 0 top, 0 after the change's route
     - 0
     - 0 cells added, removed, moved or resized; 22 nets rerouted
   * - R26
     - 2e3d5cd
     - both
     - release 1.2, ``make signoff`` in one go from a clean checkout
     - +44.2 partition, +41.0 top (flat +19.7)
     - 0
     - +10.2 partition, +10.0 top (flat +10.1)
     - 0 partition, 0 top, 0 after the change
     - 0
     - the changed top identical to R25's second change
   * - R27
     - 9428bd4
     - both
     - power breakdown of release 1.2 on R26's sign-off outputs, no layout
     - \-
     - \-
     - \-
     - \-
     - \-
     - 22.94 mW a partition, 9.74 mW the top's own cells at TT
   * - R28
     - b746de7
     - both
     - release 1.3 laid out to GDS in trial builds, flat timing of each
     - flat +46.8 on the last build
     - 0
     - flat +10.6 on the last build
     - 0 partition, 0 top
     - 0
     - cell area 5,144 and 2,979 um²
   * - R29
     - c0c79a6
     - both
     - release 1.3's record run of R28's last layouts
     - +55.8 partition, +68.7 top (flat +46.8)
     - 0
     - +10.2 partition, +11.0 top (flat +10.6)
     - 0 partition, 0 top
     - 0
     - 29,964 and 11,039 cells in sign-off's count; 165.5 mW block power
   * - R30
     - 6e4d878
     - both
     - first release build of 1.3, ``make signoff``; the hand-off failed
     - +55.8 partition, +68.7 top (flat +46.8)
     - 0
     - +10.2 partition, +11.0 top (flat +10.6)
     - 0 partition, 0 top
     - 0
     - 15 of 16 steps passed
   * - R31
     - de2d5e3
     - both
     - release 1.3, ``make signoff`` in one go from a clean checkout
     - +55.8 partition, +68.7 top (flat +46.8)
     - 0
     - +10.2 partition, +11.0 top (flat +10.6)
     - 0 partition, 0 top
     - 0
     - DEF files, netlists and GDS identical to R30
   * - R32
     - 01dea09
     - both
     - timing plan: 1.3's RTL placed at 1 GHz, worst paths by class
     - +16.3 partition, +94.2 top (placement, ideal clocks)
     - 0
     - \-
     - \-
     - \-
     - SLVT 11.7% partition, 2.5% top
   * - R33
     - 460a4b0
     - both
     - release 1.4 laid out to GDS in trial builds, flat timing of each
     - flat +34.2 on the last build
     - 0
     - flat +9.4 on the last build
     - 0 partition, 0 top
     - 0
     - 3,006 hold buffers in the top
   * - R34
     - 460a4b0
     - both
     - release 1.4's record run of R33's last layouts, five changed builds
     - +55.9 partition, +38.1 top (flat +34.2)
     - 0
     - +10.6 partition, +8.6 top (flat +9.4)
     - 0 partition, 0 top; 3 in one changed build
     - 0
     - block power 129.0 mW
   * - R35
     - 9091bf9
     - both
     - release 1.4, ``make signoff`` in one go from a clean checkout
     - +55.9 partition, +38.1 top (flat +34.2)
     - 0
     - +10.6 partition, +8.6 top (flat +9.4)
     - 0 partition, 0 top
     - 0
     - DEF files, netlists and GDS identical to R34; 18 of 18 steps in 79 minutes
   * - R36
     - 9196647
     - howse_eq
     - six floorplan plans of release 1.5 through global route
     - +95.9 to +118.6 (placement)
     - 0
     - \-
     - 0 to 12; 0 in the chosen plan P6
     - \-
     - west spine's fullest square 85.9% in P6 against 99.3% in 1.4
   * - R37
     - 7367e4c
     - both
     - R31's and R35's release builds measured, nothing rebuilt
     - \-
     - \-
     - \-
     - \-
     - \-
     - view offset +44 ps at SS from the SRAM pins; bin outputs' reconvergence credit
   * - R38
     - e2ca477
     - howse_eq
     - release 1.5 laid out four times to GDS, flat timing of each
     - flat +34.6 on layout D
     - 0
     - flat +10.7 on layout D
     - 0 top
     - 0
     - returns +11.4 at FF; 2,796 hold buffers in the top
   * - R39
     - dfe05a5
     - both
     - release 1.5's record run of R38's layout D, five changed builds, metal trial
     - +55.9 partition, +45.1 top (flat +34.6)
     - 0
     - +10.6 partition, +11.1 top (flat +10.7)
     - 0 partition, 0 top, 0 in five changed builds
     - 0
     - block power 129.1 mW; trial routed clean in the spine's fullest band
   * - R40
     - 54dfb68
     - both
     - release 1.5, ``make signoff`` in one go from a clean checkout
     - +55.9 partition, +45.1 top (flat +34.6)
     - 0
     - +10.6 partition, +11.1 top (flat +10.7)
     - 0 partition, 0 top
     - 0
     - GDS identical to R39; 19 of 19 steps in 105 minutes
   * - R41
     - 9dbc1b5
     - both
     - release 1.6's top laid out and its record run, five changed builds, metal trial
     - +55.9 partition, +47.2 top (flat +31.2)
     - 0
     - +10.6 partition, +13.0 top (flat +10.7)
     - 0 partition, 0 top, 0 in five changed builds
     - 0
     - 3,061 hold buffers in the top against 2,950; resets case fails on 1.5's RTL
   * - R42
     - 3602126
     - both
     - release 1.6, ``make signoff`` in one go from a clean checkout
     - +55.9 partition, +47.2 top (flat +31.2)
     - 0
     - +10.6 partition, +13.0 top (flat +10.7)
     - 0 partition, 0 top
     - 0
     - GDS identical to R41; 19 of 19 steps in 76 minutes

R2 slacks are synthesis estimates with ideal clocks and fan-out wires,
before any repair. R4 ran on an earlier partition abstract and a stand-in
timing view of 470 ps on every partition arc, so its slack only showed
that real views were needed. R5 and R6 use the abstract and the
slow and fast views written from the placed partition of R3.

Records
-------

- `R1 and R2, partition synthesis <r01_partition_synthesis.rst>`_
- `R3, partition placement <r03_partition_placement.rst>`_
- `R4 to R6, top placement <r04_top_placement.rst>`_
- `Testbench, first runs and mutants <r07_testbench.rst>`_
- `R7 to R9, partition routing and sign-off <r08_partition_route.rst>`_
- `R10, top routing and flat timing <r09_top_route.rst>`_
- `Own checks and their failure on bad input <r10_own_checks.rst>`_
- `R11, reset crossing, top timing and the release build <r11_top_release.rst>`_
- `Mutant proofs of the sign-off survivors <mutant_proofs.rst>`_
- `R12, pair stages, scan ports by mode and budgets by group <r12_bus_stages.rst>`_
- `R13, clock trunk, long nets and the closure build <r13_closure.rst>`_
- `Hand-off set from R11 <r11_handoff.rst>`_
- `R14, release 1.0 <r14_release.rst>`_
- `R15, GDS without dates and scan bench refusals <r15_scripts.rst>`_
- `R16, scan enable timed and a typical top view <r16_scan_enable.rst>`_
- `R17, global routing overflow at both levels <r17_overflow.rst>`_
- `R18, clock balance at SS and FF, and the returns' hold <r18_clock_balance.rst>`_
- `R19, spare cells at both levels <r19_spares.rst>`_
- `R20, release 1.1 put together, and the record run <r20_integration.rst>`_
- `R21, the top's record run with its port buffers <r21_record.rst>`_
- `R22, release 1.1 <r22_release.rst>`_
- `R23, the top's global routing overflow, and its record <r23_overflow.rst>`_
- `R24, release 1.1 <r24_release.rst>`_
- `R25, release 1.2's metal change and its record <r25_eco.rst>`_
- `R26, release 1.2 <r26_release.rst>`_
- `R27, power breakdown of release 1.2 <r27_power.rst>`_
- `R28, release 1.3 laid out, clock gates and the hold budget <r28_layout.rst>`_
- `R29, release 1.3's record run <r29_record.rst>`_
- `R30, first release build of 1.3, hand-off failed <r30_release.rst>`_
- `R31, release 1.3 <r31_release.rst>`_
- `R32, timing plan of the 1 GHz grade <r32_timing_plan.rst>`_
- `R33, release 1.4 laid out at 1 GHz, SRAM clock gates <r33_layout.rst>`_
- `R34, release 1.4's record run, and routing margin <r34_record.rst>`_
- `R35, release 1.4 <r35_release.rst>`_
- `R36, floorplan plans of release 1.5 <r36_floorplan_plans.rst>`_
- `R37, the partition view's clock offset and the bin outputs' hold <r37_clock_references.rst>`_
- `R38, release 1.5 laid out, clock balance and hold <r38_layout.rst>`_
- `R39, release 1.5's record run, changed builds and metal trial <r39_record.rst>`_
- `R40, release 1.5 <r40_release.rst>`_
- `R41, release 1.6 laid out, and its record run <r41_record.rst>`_
- `R42, release 1.6 <r42_release.rst>`_
- `R43, release 1.7 laid out on the top's clock taps, and its record run <r43_record.rst>`_
- `R44, release 1.7 <r44_release.rst>`_
- `Testbench at three and one MAC units <bench_units.rst>`_

RTL freeze
----------

The RTL was frozen at commit c1aac45. Since then the pair stages
(401c69a) and their return-data assertion (1a93d74) were added, called for
by R11's flat timing and by the Howse-EQ design review (section Review of
the bus stages), and release 1.2's patch (2892ed6) for the change request
that adds ``STATUS.ERR_NEW``. Release 1.3 changed the RTL of both levels
twice, each for the reason its commit gives: clock gates on the register
banks that R27's breakdown shows loading rarely (304c200), and the ERR_NEW
change folded into ``rtl/`` with its register on the ``apb_pclk`` scan
chain (d6788bc). A later change to ``rtl/`` needs a
reason from a report, a review or a failing test, and its commit message
names it.
