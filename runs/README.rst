Runs
====

Every run that decided something has a short record beside this table. Slack is at the SS
corner with 35 ps of setup uncertainty and 5% derate. Before the clock tree the clocks are ideal
and the parasitics are estimated from placement. Register file timing rests on its typical-only
view with a 10% derate, so every slack here is an estimate.

The excerpts in ``runs/excerpts`` are the verdict lines of the sign-off reports. Their paths are
written relative to the project, with ``build/`` where the report named the build folder's
location on the machine that ran it.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - GR overflow
     - DRC
     - Cell area (um2)
     - Record
   * - R1
     - 4d5d65d
     - placement
     - -297.4
     - -187,900
     - not timed
     - not run
     - not run
     - 9,389
     - R1 first placement
   * - R2
     - b50d894 (24 trackers)
     - placement
     - -86.3
     - -442.7
     - +3.2
     - not run
     - not run
     - 11,908 at synthesis
     - R2 placement after the spatial walk
   * - R3
     - 29e9b62
     - global route
     - not timed
     - not timed
     - not timed
     - stopped (DRT-0073)
     - not run
     - as R2
     - R3 and R4 first routes
   * - R4
     - 5065d4f
     - detailed route
     - not timed
     - not timed
     - not timed
     - 66 edges
     - 4,052
     - as R2
     - R3 and R4 first routes
   * - R5
     - 93eebad
     - placement
     - +40.6
     - 0
     - +2.8
     - not run
     - not run
     - 11,609 at synthesis
     - R5 placement with the ready inputs off the queue pop
   * - R6b
     - 2fb5f18 (R2 netlist)
     - detailed route
     - +25.7 (extracted)
     - 0
     - +0.9 (fast)
     - 0
     - 0
     - 10,380
     - R6 clean route
   * - R7
     - e379836 layout of 93eebad netlist
     - whole sign-off
     - +34.0 (sign-off, SS)
     - 0
     - -2.9 (sign-off, FF)
     - 0
     - 0
     - 10,009
     - R7 first whole sign-off run
   * - R8
     - d8d65fd (e379836 netlist)
     - routed with ECO
     - +32.3 (flow extraction)
     - 0
     - +3.8 (flow extraction, FF)
     - 0
     - 0
     - not measured
     - R8 register-file clock leaves and the ECO stage
   * - R9
     - 0561e28 (RTL e379836)
     - whole sign-off
     - +31.7 (sign-off, SS)
     - 0
     - +9.7 (sign-off, FF)
     - 0
     - 0
     - 10,345
     - R9 second whole sign-off run
   * - R10
     - 43e4afc (clean clone), d8cd96a (grid)
     - whole sign-off, then IR runs
     - +31.7 (sign-off, SS)
     - 0
     - +9.7 (sign-off, FF)
     - 1 edge (M2, new grid)
     - 0
     - 10,345
     - R10 clean rebuild and the static drop
   * - R11
     - d8cd96a (RTL e379836)
     - whole sign-off
     - +38.2 (sign-off, SS)
     - 0
     - +10.3 (sign-off, FF)
     - 1 edge (M2)
     - 0
     - 10,223
     - R11 third whole sign-off run
   * - R12
     - a81c94e (RTL 470c5a7)
     - whole sign-off
     - +22.6 (sign-off, SS)
     - 0
     - +10.3 (sign-off, FF)
     - 1 edge
     - 0
     - 10,311
     - R12 whole sign-off after the review fixes
   * - R13
     - b17440a (layout of R12)
     - whole sign-off
     - +22.6 (sign-off, SS)
     - 0
     - +10.3 (sign-off, FF)
     - as R12
     - 0
     - 10,311
     - R13 to R15 whole sign-off runs with the stronger bench
   * - R14
     - 62b8d1a (layout of R12)
     - whole sign-off
     - +22.6 (sign-off, SS)
     - 0
     - +10.3 (sign-off, FF)
     - as R12
     - 0
     - 10,311
     - R13 to R15 whole sign-off runs with the stronger bench
   * - R15
     - 75d8360 (layout of R12)
     - whole sign-off, SIGNOFF PASS
     - +22.6 (sign-off, SS)
     - 0
     - +10.3 (sign-off, FF)
     - as R12
     - 0
     - 10,311
     - R13 to R15 whole sign-off runs with the stronger bench
   * - R16
     - d0291f8 (RTL 470c5a7)
     - routed, timing and IR only
     - +17.9 (flow), +38.9 at placement
     - 0
     - not judged
     - 1 edge
     - 0 (router)
     - 10,311
     - R16 reserves and supply feed on the base
   * - R18
     - 768bb69 (layout of R16)
     - whole sign-off with the release bars, SIGNOFF PASS
     - +22.6 (sign-off, SS)
     - 0
     - +10.3 (sign-off, FF)
     - 1 edge
     - 0
     - 10,311
     - R18 base closure
   * - R17
     - bf737ee (final revision)
     - routed, timing only
     - +4.1 at placement, +14.5 (flow), +26.3 (sign-off, SS)
     - 0
     - +11.5 (sign-off, FF)
     - 1 edge
     - 0 (router)
     - 14,752 with macros
     - R17 first layout of the final revision
   * - R19
     - bf737ee (final, layout of R17)
     - whole sign-off, SIGNOFF FAIL on mutants only
     - +26.3 (sign-off, SS)
     - 0
     - +11.5 (sign-off, FF)
     - 1 edge
     - 0
     - 11,234
     - R19 whole sign-off of the final revision
   * - R20
     - e7401cc (base, layout of R16)
     - whole sign-off with the release bars, SIGNOFF PASS
     - +22.6 (sign-off, SS)
     - 0
     - +10.3 (sign-off, FF)
     - 1 edge
     - 0
     - 10,311
     - R20 to R22 release 1.0
   * - R21
     - 5ee61e3 (final bench)
     - bench, coverage and mutants only
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - as R19
     - R20 to R22 release 1.0
   * - R22
     - cdabee6 (final, layout of R17)
     - whole sign-off with the release bars, SIGNOFF PASS
     - +26.3 (sign-off, SS)
     - 0
     - +11.5 (sign-off, FF)
     - 1 edge
     - 0
     - 11,234
     - R20 to R22 release 1.0
   * - R23
     - 946aaa5 (base, filter fix, layout of R16)
     - whole sign-off with the release bars, SIGNOFF PASS
     - +22.6 (sign-off, SS)
     - 0
     - +10.3 (sign-off, FF)
     - 1 edge
     - 0
     - 10,311
     - R23 and R24 release 1.1
   * - R24
     - 80a23ff (final, filter fix, layout of R17)
     - whole sign-off with the release bars, SIGNOFF PASS
     - +26.3 (sign-off, SS)
     - 0
     - +11.5 (sign-off, FF)
     - 1 edge
     - 0
     - 11,234
     - R23 and R24 release 1.1
   * - R25
     - 711f71f (ECO 1 bench)
     - bench, coverage and mutants only
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - as R22
     - R25 bench of the first functional ECO
   * - R26
     - eaa6e95 (ECO 1 stage on the layout of R17)
     - ECO stage to GDS, partial sign-off
     - +20.5 through the new cells (router, SS)
     - 0
     - +12.1 (router, FF)
     - incremental, none
     - 0 (router)
     - 11,239
     - R26 first functional ECO of the final revision
   * - R27
     - 3bef56b (ECO 1, layout of R26)
     - whole sign-off with ``--record``, 25 checks passed, stopped with the session before its
       mutants, power and drop checks ended
     - +26.3 (sign-off, SS)
     - 0
     - +11.5 (sign-off, FF)
     - incremental, none
     - 0
     - 11,239
     - R27 whole sign-off run of the first functional ECO
   * - R28
     - 7e9ed0b (ECO 1 stage on the layout of R17, remapped patch)
     - ECO stage to GDS, whole sign-off with ``--release``, 29 checks passed, record failed for
       want of the configuration's row in ``runs/signoff.csv``
     - +27.85 through the new cells (router, SS), +26.3 (sign-off, SS)
     - 0
     - +11.5 (sign-off, FF)
     - incremental, none
     - 0
     - 11,239
     - R28 first functional ECO with the remapped patch, and its release run
   * - R29
     - ae633e8 (ECO 1, layout of R28)
     - whole sign-off with ``--record``, SIGNOFF PASS
     - +26.3 (sign-off, SS)
     - 0
     - +11.5 (sign-off, FF)
     - incremental, none
     - 0
     - 11,239
     - R29 and R30 sign-off of the first functional ECO
   * - R30
     - 0168ad1 (ECO 1, layout of R28)
     - whole sign-off with the release bars, SIGNOFF PASS
     - +26.3 (sign-off, SS)
     - 0
     - +11.5 (sign-off, FF)
     - incremental, none
     - 0
     - 11,239
     - R29 and R30 sign-off of the first functional ECO
   * - R31
     - 4545d1a (base, rebuilt by ``make signoff`` in a clean clone, the layout of R16)
     - synthesis and layout to GDS, whole sign-off, SIGNOFF PASS
     - +22.6 (sign-off, SS)
     - 0
     - +10.3 (sign-off, FF)
     - 1 edge
     - 0
     - 10,311
     - R31 to R33 release 1.1 from a clean checkout
   * - R32
     - 4545d1a (final, rebuilt in the same run, the layout of R17)
     - synthesis and layout to GDS, whole sign-off, SIGNOFF PASS
     - +26.3 (sign-off, SS)
     - 0
     - +11.5 (sign-off, FF)
     - 1 edge
     - 0
     - 11,234
     - R31 to R33 release 1.1 from a clean checkout
   * - R33
     - 4545d1a (ECO 1, rebuilt in the same run, the layout of R28)
     - ECO stage to GDS, whole sign-off, SIGNOFF PASS
     - +26.3 (sign-off, SS)
     - 0
     - +11.5 (sign-off, FF)
     - incremental, none
     - 0
     - 11,239
     - R31 to R33 release 1.1 from a clean checkout
   * - R34
     - b95b9cc (base, laid out again from the repaired RTL of 3626a21)
     - layout to GDS, sign-off ``--record --only`` the layout and timing figures
     - +40.7 (sign-off, SS)
     - 0
     - +10.7 (sign-off, FF)
     - 2 edges
     - not run
     - 10,242
     - R34 to R41 release 1.2, the three revisions on the repaired RTL
   * - R35
     - b95b9cc (final, laid out again from the repaired RTL of 3626a21)
     - layout to GDS, sign-off ``--record --only`` the layout and timing figures
     - +29.6 (sign-off, SS)
     - 0
     - +13.2 (sign-off, FF)
     - 6 edges
     - not run
     - 11,500
     - R34 to R41 release 1.2, the three revisions on the repaired RTL
   * - R36
     - 6ee6c7e (ECO 1 on the layout of R35)
     - ECO stage to GDS, sign-off ``--record --only`` the layout and timing figures, frozen and
       goals
     - +29.6 (sign-off, SS)
     - 0
     - +13.3 (sign-off, FF)
     - incremental
     - not run
     - 11,514
     - R34 to R41 release 1.2, the three revisions on the repaired RTL
   * - R37
     - 8b774c6 (base, the layout of R34)
     - whole sign-off, ``--release``, stopped after the design check failed
     -
     -
     -
     - 2 edges
     - not run
     - 10,242
     - R34 to R41 release 1.2, the three revisions on the repaired RTL
   * - R38
     - 44dd04b (base, the layout of R34)
     - whole sign-off, ``--release``, SIGNOFF FAIL (gatesim)
     - +40.7 (sign-off, SS)
     - 0
     - +10.7 (sign-off, FF)
     - 2 edges
     - not kept
     - 10,242
     - R34 to R41 release 1.2, the three revisions on the repaired RTL
   * - R39
     - 35f3de6 (base, the layout of R34)
     - whole sign-off, ``--release``, SIGNOFF PASS
     - +40.7 (sign-off, SS)
     - 0
     - +10.7 (sign-off, FF)
     - 2 edges
     - 0
     - 10,242
     - R34 to R41 release 1.2, the three revisions on the repaired RTL
   * - R40
     - 35f3de6 (final, the layout of R35)
     - whole sign-off, ``--release``, SIGNOFF PASS
     - +29.6 (sign-off, SS)
     - 0
     - +13.2 (sign-off, FF)
     - 6 edges
     - 0
     - 11,500
     - R34 to R41 release 1.2, the three revisions on the repaired RTL
   * - R41
     - 35f3de6 (ECO 1, the layout of R36)
     - whole sign-off, ``--release``, SIGNOFF PASS
     - +29.6 (sign-off, SS)
     - 0
     - +13.3 (sign-off, FF)
     - incremental
     - 0
     - 11,514
     - R34 to R41 release 1.2, the three revisions on the repaired RTL
   * - R42
     - e9ea717 (base, laid out again from the mended pair rules)
     - layout to GDS, sign-off ``--record --only`` the layout and timing figures
     - +30.1 (sign-off, SS)
     - 0
     - +11.0 (sign-off, FF)
     - 1 edge
     - not run
     - 10,320
     - R42 to R49 release 1.3, the pair rules and the in-flight share
   * - R43
     - d75c227 (final, laid out again from the in-flight excess)
     - layout to GDS, sign-off ``--record --only`` the layout and timing figures
     - +17.0 (sign-off, SS)
     - 0
     - +11.9 (sign-off, FF)
     - 1 edge
     - not run
     - 11,752
     - R42 to R49 release 1.3, the pair rules and the in-flight share
   * - R44
     - cd9ca64 (ECO 1 on the layout of R43)
     - ECO stage to GDS, sign-off ``--record --only`` the layout and timing figures, frozen and
       goals; goals failed
     - +17.0 (sign-off, SS)
     - 0
     - +12.1 (sign-off, FF)
     - incremental
     - not run
     - 11,759
     - R42 to R49 release 1.3, the pair rules and the in-flight share
   * - R45
     - 744c0da (base, clean clone, ``make signoff``)
     - whole sign-off, ``--release``, SIGNOFF FAIL (mutants and gate-level: compiler killed
       when memory ran out)
     - +30.1 (sign-off, SS)
     - 0
     - +11.0 (sign-off, FF)
     - 1 edge
     - 0
     - 10,320
     - R42 to R49 release 1.3, the pair rules and the in-flight share
   * - R46
     - 744c0da (final, clean clone, ``make signoff``)
     - whole sign-off, ``--release``, stopped when memory ran out
     -
     -
     -
     - 1 edge
     - not run
     - 11,752
     - R42 to R49 release 1.3, the pair rules and the in-flight share
   * - R47
     - 744c0da (ECO 1, clean clone, ``make signoff``)
     - whole sign-off, ``--release``, SIGNOFF FAIL (goals)
     - +17.0 (sign-off, SS)
     - 0
     - +12.1 (sign-off, FF)
     - incremental
     - 0
     - 11,759
     - R42 to R49 release 1.3, the pair rules and the in-flight share
   * - R48
     - 744c0da (final, clean clone, ``make signoff-run-final`` after R46)
     - whole sign-off, ``--release``; stopped with every other run on the machine after 20
       checks passed, none failed
     - +17.0 (R43's layout)
     - 0
     - +11.9 (R43's layout)
     - 1 edge
     - not reached
     - 11,752
     - R42 to R49 release 1.3, the pair rules and the in-flight share
   * - R49
     - 744c0da (base, clean clone, ``make signoff-run`` after R45)
     - whole sign-off, ``--release``; two starts killed when memory ran out, the third stopped
       with every other run on the machine after 15 checks passed, none failed
     -
     -
     -
     - 1 edge
     - not reached
     - 10,320
     - R42 to R49 release 1.3, the pair rules and the in-flight share
   * - R50
     - 284465b (final)
     - sign-off ``--record --only`` the layout and timing figures
     - +36.8
     - 0
     - +8.3
     - 1 edge
     - not run
     - 11,451
     - R50 to R59 release 1.4, the final revision's hold repair and port buffers, and the ECO's size
   * - R51
     - 284465b (ECO)
     - sign-off ``--record --only`` the layout and timing figures, frozen and goals; goals
       failed only on the bench figures, which it does not measure
     - +36.8
     - 0
     - +8.2
     - incremental, none
     - not run
     - 11,456
     - R50 to R59 release 1.4, the final revision's hold repair and port buffers, and the ECO's size
   * - R52
     - 9b554cf (base, clean clone, ``make signoff-run own-checks``)
     - whole sign-off, ``--release``, SIGNOFF PASS; own checks pass
     - +30.1
     - 0
     - +11.0
     - 1 edge
     - 0
     - 10,320
     - R50 to R59 release 1.4, the final revision's hold repair and port buffers, and the ECO's size
   * - R53
     - d7fcfff (final, clean clone, ``make signoff-run-final own-checks-final``)
     - whole sign-off, ``--release``, SIGNOFF FAIL: electrical (no buffer at fabric_rst_n), and
       the bench compiler killed when memory ran out beside R54; 26 checks passed
     - +36.8
     - 0
     - +8.3
     - 1 edge
     - 0
     - 11,451
     - R50 to R59 release 1.4, the final revision's hold repair and port buffers, and the ECO's size
   * - R54
     - d7fcfff (ECO, clean clone, ``make signoff-run-eco1 own-checks-eco1``)
     - whole sign-off, ``--release``, SIGNOFF FAIL: electrical (no buffer at fabric_rst_n); 29
       checks passed, goals among them
     - +36.8
     - 0
     - +8.2
     - incremental, none
     - 0
     - 11,456
     - R50 to R59 release 1.4, the final revision's hold repair and port buffers, and the ECO's size
   * - R55
     - 6de163f (final, port buffers held)
     - sign-off ``--record --only`` the layout and timing figures
     - +27.0
     - 0
     - +8.2
     - 4 edges
     - not run
     - 11,436
     - R50 to R59 release 1.4, the final revision's hold repair and port buffers, and the ECO's size
   * - R56
     - 6de163f (ECO)
     - sign-off ``--record --only`` the layout and timing figures, frozen and goals; goals
       failed only on the bench figures, which it does not measure
     - +27.0
     - 0
     - +8.2
     - incremental, none
     - not run
     - 11,440
     - R50 to R59 release 1.4, the final revision's hold repair and port buffers, and the ECO's size
   * - R57
     - c423235 (final, clean clone, ``make signoff-run-final own-checks-final``)
     - whole sign-off, ``--release``, SIGNOFF PASS; own checks pass
     - +27.0
     - 0
     - +8.2
     - 4 edges
     - 0
     - 11,436
     - R50 to R59 release 1.4, the final revision's hold repair and port buffers, and the ECO's size
   * - R58
     - c423235 (ECO, clean clone, ``make signoff-run-eco1``)
     - whole sign-off, ``--release``, SIGNOFF FAIL: the disk filled, 14 checks passed before
     - +27.0
     - 0
     - +8.2
     - incremental, none
     - not reached
     - 11,440
     - R50 to R59 release 1.4, the final revision's hold repair and port buffers, and the ECO's size
   * - R59
     - c423235 (ECO, clean clone, ``make signoff-run-eco1 own-checks-eco1``)
     - whole sign-off, ``--release``, SIGNOFF PASS; own checks pass
     - +27.0
     - 0
     - +8.2
     - incremental, none
     - 0
     - 11,440
     - R50 to R59 release 1.4, the final revision's hold repair and port buffers, and the ECO's size
   * - R60
     - 11e6086 (base, rebuilt by one ``make signoff`` in a clean clone, the layout of R52)
     - synthesis and layout to GDS, whole sign-off, ``--release``, SIGNOFF PASS; own checks pass
     - +30.1
     - 0
     - +11.0
     - 1 edge
     - 0
     - 10,320
     - R60 to R62 release 1.4, one make signoff from a clean checkout
   * - R61
     - 11e6086 (final, rebuilt in the same run, the layout of R55)
     - synthesis and layout to GDS, whole sign-off, ``--release``, SIGNOFF PASS; own checks pass
     - +27.0
     - 0
     - +8.2
     - 4 edges
     - 0
     - 11,436
     - R60 to R62 release 1.4, one make signoff from a clean checkout
   * - R62
     - 11e6086 (ECO, rebuilt in the same run, the layout of R56)
     - synthesis and the ECO stage, whole sign-off, ``--release``, SIGNOFF PASS, goals and frozen
       among them; own checks pass
     - +27.0
     - 0
     - +8.2
     - incremental, none
     - 0
     - 11,440
     - R60 to R62 release 1.4, one make signoff from a clean checkout
