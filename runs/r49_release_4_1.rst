r49 to r55: release 4.1, a core reset during an APB reset
=========================================================

Release 4.1 mends one fault of the level transfer and lays both blocks out anew. With both
resets at their 40 ns minimum and ``presetn`` falling a few ns after ``core_rst_n``, the core
left its reset while the APB side's request register still held its power-up value. It copied
the shadow registers, which have no reset, and opened the soft-decision port with levels that
nobody had loaded, while STATUS, SWITCH and LOADED read 0. Along the way the new placement of
``ldet`` showed that the clock-tree builder's leaf count followed the room in the rows, which
put ``ldet`` over its power goal, and the leaves now aim at 50 ps.

r49 holds the working build: the checks on the RTL, the first layouts and the trials of the
leaf aim. r50, r51 and r52 are clean-checkout ``make signoff-record`` runs, r53 and r55 are CI
and r54 the release runs.

The fault
---------

The APB side applies its reset at the third ``pclk`` edge after it samples ``presetn`` low, 20
to 30 ns after the pin falls, and clears the request at the edge after. The core side served
any request that its synchronizer showed once its own reset had ended, and nothing told it
that the APB side was still on its way into a reset. The renewed four-state testbench powers
up with both pins high and the clocks running, then drops ``core_rst_n`` for 40 ns and, 23.3 ns
later, ``presetn`` for 40 ns. On the RTL of release 4.0 (``make xcheck``, r49)::

    === ldet_reset_skew
    ERROR at 86.402 ns: levels_load x
    four-state check: 2006 samples of levels_load, 18 unknown
    XCHECK FAIL

``levels_load`` is unknown from the core's first running edge, because the copy takes the
request register's unknown power-up value, and the engines' bank assertions fire after it.

The mend
--------

``presetn`` and the APB side's registered reset now reach the core through a two-flop
synchronizer. From the pin's fall to the end of the APB side's reset the core counts the APB
side as resetting; the pin is low longer than the APB side takes to apply its reset, so there
is no gap. A core reset inside that interval sets ``apb_reset_wait``, and the core then takes
no request, neither copying nor acknowledging, until the interval ends, by when the request is
clear.

The first mend we tried took the request only while the synchronized pin read high. It passed
the four-state runs but failed the testbench's ``levels`` and ``scale_resets`` runs: their APB
reset case decodes a LOAD one ``pclk`` edge before the APB reset acts, after the pin has
fallen, and expects the running core to copy and switch::

    ERROR at 1955.497 ns, core edge 1760, pclk edge 195: LOAD withdrawn by an APB reset: the core did not switch

The wait therefore applies only to a core that was in reset during the APB reset. A running
core serves a request raised before the APB reset acts, and a core reset alone still serves a
request held across it.

The new crossing, from ``u_apb_reset.reset_n_registered`` into the core's synchronizer, took
the bound of the other crossings in the constraints. r50 stopped when sign-off's crossings
check failed it as unlisted under ``ldet`` and ``ldet3``. It is now listed as a synchroniser
under every configuration, and ``--only crossings,exceptions,constrained`` passed on r50's
layouts before r51 started.

Checks on the RTL (r49)
-----------------------

=========================================== ================================ ================================
check                                       release 4.0's RTL                release 4.1's RTL
=========================================== ================================ ================================
``make xcheck``, four runs                  both skewed runs fail            4 of 4 pass
``make reset-order``, 1,920 runs            341 fail                         1,920 pass, 150 s
``make reset-order-bad``, 480 runs          (not run)                        82 reject the copy without the
                                                                             wait, none for another reason
testbench, ``make bench``, ``bench3``,      pass                             pass
``bench-random``, ``proof-levels``
=========================================== ================================ ================================

``make reset-order`` runs both blocks at both core periods, with ``presetn`` falling 30 ns
before to 30 ns after ``core_rst_n`` (twelve skews), with and without a LOAD held into the
resets, from 20 random start states each. On release 4.0's RTL, run from a scratch copy, the
341 failures all have ``presetn`` falling 5 to 30 ns after the core reset:

=========== ======================= =======================
skew, ns    no LOAD held (of 80)    LOAD held (of 80)
=========== ======================= =======================
5           0                       18
10          5                       66
17          3                       80
23.3        6                       80
30          3                       80
=========== ======================= =======================

The mutant draws of ``ldet_1000``, ``ldet`` and ``ldet3`` on the new RTL leave the survivors of
release 4.0 with their numbers: 97, 106 and 108 in ``ldet``, 21, 96, 99 and 100 in ``ldet3``.
``make proof-survivors`` (473 s), ``proof-broadcast``, ``proof-scale-slot`` and
``proof-buffer`` prove them again. The level proof now cuts the APB reset where it enters the
core, as it cuts the request.

The leaf aim of the clock tree
------------------------------

The first layouts of the new RTL (r49, and r51 from a clean checkout) met timing, but r51's
``ldet`` drew 25.815 mW of standard-cell power against its goal of 25.5 mW (release 4.0:
25.024), and ``ldet_1000`` 28.55 mW against 28.2::

    FAIL  goals        3 of 4 items passed, 0 s
            fail standard_cell_power_mw: 25.815 (at most 25.5)

The tree had grown from 955 to 1,223 cells and from 5.10 to 5.81 mW, with 1,091 leaves instead
of 885. The branch trees below the taps varied most: the builder made 82 buffers below engine
3's tap on release 4.0's placement and 332 on the new one, for the same 1,900 sinks. Its log
gives the aim of the leaves, 35 ps at SS from the libraries' pace, which it meets wherever the
rows have room, by splitting the leaves below their 24 sinks. The room in the rows changes
with every placement, and with it the leaf count.

We set the aim to 50 ps at SS, about 40 ps at TT. That is below the 50 ps at TT that the gates
driving their registers directly give, which set the block's slowest clock edge, and well
inside the 60 ps that sign-off allows. We compared the settings over two placement seeds, on
sign-off's power run of ``ldet`` at 900 MHz:

=================== ========================= ========================= ===================
placement seed      35 ps (library pace)      50 ps                     setup, 1.0 ns, 50 ps
=================== ========================= ========================= ===================
1 (the flow's)      25.815 mW (r51)           25.253 mW                 +24.4 ps
2                   25.501 mW                 25.032 mW                 +29.3 ps
=================== ========================= ========================= ===================

The aim saves about 0.5 mW on both draws. The flow keeps seed 1. At 1.0 ns the edge at the
clock pins at TT is 46.7 ps, and hold +9.9 ps. ``ldet3`` on the same settings drew 19.20 mW
(r51: 19.57 mW).

Results
-------

r52's figures (sign-off's ``report.json`` of each configuration, and the own checks) beside
release 4.0's (r47):

=================================== =============== =============== =============== =============== =============== ===============
figure                              ``ldet`` r47    ``ldet`` r52    ``ldet_1000``   ``ldet_1000``   ``ldet3`` r47   ``ldet3`` r52
                                                                    r47             r52
=================================== =============== =============== =============== =============== =============== ===============
standard-cell power, mW             25.02           25.25           27.67           27.92           19.21           19.20
``power_mw``                        66.96           67.18           74.16           74.41           54.17           54.15
clock class, mW                     6.41            6.58            7.11            7.30            5.14            5.30
setup at SS, ps                     +140.1          +135.4          +29.1           +24.4           +29.6           +31.2
hold at FF, ps                      +10.8           +9.9            +10.8           +9.9            +9.3            +10.2
port skew, ps                       8.5             10.8            8.5             10.8            13.0            14.4
``clock_slew_ps`` at TT             45.9            46.7            45.9            46.7            47.7            46.0
IR drop on VDD                      1.55%           1.56%           1.72%           1.73%           1.51%           1.52%
SLVT share                          6.7%            6.1%            6.7%            6.1%            5.1%            4.7%
synthesized cells                   47,036          47,279          47,036          47,279          35,631          34,786
placed cells, spares apart          54,321          54,851          54,321          54,851          40,903          40,728
worst loop per engine, ps (flow's   189.1, 192.1,   164.7, 167.5,   78.1, 81.1,     53.7, 56.8,     33.8, 22.3,     34.9, 37.0,
extraction)                         190.4, 203.3    145.5, 152.2    79.4, 92.3      34.5, 41.2      72.1            30.5
farthest cell from a spare, um      19.29           19.17           19.29           19.17           17.97           18.37
=================================== =============== =============== =============== =============== =============== ===============

The clock tree of ``ldet`` has 977 cells and 880 leaves (release 4.0: 955 and 885), 1,167 of
its 1,361 gates drive their registers directly (1,192), and the mean ``core_clk`` arrival at SS
is 313.1 ps with 42.6 ps of skew (303.6 and 38.4 ps). ``ldet_1000``'s loops at 1.0 ns lost 24
to 51 ps against release 4.0's placement and keep 34.5 ps at the least; ``ldet3``'s worst
loop rose from 22.3 to 30.5 ps. DRC, LVS and the router's markers are clean in both blocks.

Sign-off runs
-------------

r50 ran ``make signoff-record SIGNOFF_PARALLEL=yes`` on a clean checkout of ``9f77b17`` and was
stopped when the crossings check failed under ``ldet`` and ``ldet3`` (above). r51, on
``79277b7``, gave SIGNOFF PASS under ``ldet3`` and SIGNOFF FAIL under ``ldet`` and
``ldet_1000`` on the power goal alone (25.815 and 28.55 mW); its ``ldet`` checks of ``make
signoff-checks``, ``make reset-order`` and its broken case among them, passed, and it was
stopped for the leaf aim.

r52 ran ``make signoff-record SIGNOFF_PARALLEL=yes`` on a clean checkout of ``ace0d15`` in
1 h 18 min. Its layouts equal those of the working build's trial with the 50 ps aim, byte for
byte in DEF. Its verdicts::

    ldet: SIGNOFF PASS ldet: 29 passed; not applicable: frozen, antenna, levels, faults, record
    ldet_1000: SIGNOFF PASS ldet_1000: 29 passed; not applicable: frozen, antenna, levels, faults, record
    ldet own checks: own checks passed
    ldet3: SIGNOFF PASS ldet3: 29 passed; not applicable: frozen, antenna, levels, faults, record
    ldet3 own checks: own checks passed
    signoff checks: signoff checks passed

CI (r53) ran ``bash .ci/run`` on a clean clone of ``ace0d15`` with an empty HOME and no other
environment than PATH, while r52 built its layouts and ran its sign-off lanes: 12 passed, 0
failed, in 582 s on 15 cores and 47 GB. CI ran again (r55) on a clean clone of the commit
titled "Release 4.1" (``ec24779``), the same way, on the idle machine: 12 passed, 0 failed, in
353 s.

The release runs (r54) ran ``signoff run --release`` under each configuration in r52's
checkout, against the figures that r52 recorded::

    SIGNOFF PASS ldet: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS ldet_1000: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS ldet3: 30 passed; not applicable: frozen, antenna, levels, faults

Each passed ``goals`` (standard-cell power 25.249, 27.923 and 19.197 mW) and ``record``. With
the design's own testbench alone ``ldet`` caught 30 of 30 mutants and 16 of 20 in control
logic (the bar is 26 and 14), ``ldet3`` 28 of 30 and 17 of 20, as at release 4.0.

Not run and not checked
-----------------------

- ``make reset-order`` runs in two states from random start states; it was not run in four
  states or in Verilator. It checks an upper bound on when the port opens after the LOAD, not
  a lower one, and neither BUSY's 250 ns bound nor CORE_RESET after the resets.
- Metastability is not modelled: a pin that falls within a core cycle of the other pin's rise
  can be seen a cycle late, so at that boundary of zero overlap the core may not wait.
- The pre-mend counts come from a scratch copy of release 4.0's ``ldet_config.sv`` and
  ``ldet.sv`` with the sweep's bench; that copy is not kept.
- Only two placement seeds were compared for the leaf aim, and only on ``ldet``'s power at
  900 MHz; the other figures are seed 1's.
