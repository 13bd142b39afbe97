Run of main after release 1.2
=============================

Two flow changes came after release 1.2 (commit 8bc18f1): the ECO stage's sink net repair
(3a5c783) and the mirroring step in a session of its own (9afabbd). This run took them through
the release rule's two commands once, to see that ``main`` still signs off. It is not a release:
release 1.2 stays commit 8bc18f1, and its figures stay those of the README's table.

The run
-------

One script (``/var/cache/runA.sh``, not in the repository) on a clean clone of 269d845 (9afabbd
with the determinism record) in ``/var/cache/hA``, with ``build/`` a link to the empty folder
``/var/cache/hA-build``, at the Makefile's pinned 12 threads, on a newly laid machine of the same
kind as the release run's. It ran, in turn::

    make signoff SIGNOFF_ARGS=--record
    make release RELEASE_COMMIT=269d8450bc0ba24de297e291aa57b050d5b1689e
    make power-report

Its verdict lines, in order (one line a corner and one in all where the report prints them)::

    SIGNOFF PASS helena_chn: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    LATENCY PASS 40
    XCHECK PASS
    SCAN SHIFT PASS
    CLOCK REPORT PASS
    LANE SKEW PASS
    MACRO PINS PASS
    Floorplan check passed
    make signoff: passed
    MODEL CHECK PASS
    DELIVERED TIMING PASS
    RELEASE INPUTS PASS
    RELEASE MANIFEST PASS
    make release: passed in 852 s, manifest build/handoff/manifest.txt

``make signoff`` took 10,624 s (177 min) from 12:55 to 15:53, about twice the release run's 92
min with its ``make release``. From the files' times: synthesis 2 min, floorplan and scan 1 min,
placement 22 min, tree 5 min, timing repair 4 min, global routing 29 min, antenna 2 min, detailed
routing 26 min, the ECO stage 17 min, finishing and GDS 5 min, ``signoff run`` 52 min and the own
checks 13 min. From 15:03 a second build (below) ran beside it at 12 threads, so its last hour
shared the machine. ``signoff run --release`` was not run, since this is not a release.

Figures against release 1.2
---------------------------

Sign-off's figures and the own reports, on sign-off's extracted parasitics. Power is at tt on
the workload's activity.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (8bc18f1)
     - This run (269d845)
   * - Sign-off ``power_mw``, ``clock_power_mw``, ``macro_power_mw``
     - 114.78, 16.05, 44.86 mW
     - 114.75, 16.03, 44.86 mW
   * - OpenSTA total, macros (estimate 4.81 mW)
     - 73.721, 4.814 mW
     - 73.689, 4.814 mW
   * - Setup, func, ss / tt / ff
     - +0.213 / +0.445 / +0.443 ns
     - +0.180 / +0.446 / +0.445 ns
   * - Hold, func, ss / tt / ff
     - +0.376 / +0.178 / +0.078 ns
     - +0.391 / +0.172 / +0.073 ns
   * - Setup at ss and hold, shift
     - +3.749 ns; +0.230 / +0.105 / +0.044 ns
     - +3.696 ns; +0.219 / +0.106 / +0.044 ns
   * - Core tree skew nominal / with OCV, ss / tt / ff
     - 0.417 / 0.634, 0.257 / 0.379, 0.175 / 0.257 ns
     - 0.454 / 0.666, 0.281 / 0.400, 0.189 / 0.269 ns
   * - Core tree insertion, ss / tt / ff
     - 2.605-3.021 / 1.453-1.710 / 0.971-1.145 ns
     - 2.570-3.024 / 1.428-1.709 / 0.954-1.143 ns
   * - Worst sink / tree net transition, ss
     - 0.217 / 0.358 ns
     - 0.201 ns (``clk_leaf_204_out``) / 0.359 ns (``clk_h2_1_out``)
   * - ``fe_clk`` skew nominal / with OCV, insertion, ss
     - 0.036 / 0.108 ns, 1.401-1.437 ns
     - 0.028 / 0.100 ns, 1.407-1.435 ns
   * - East window with OCV, ss / tt / ff
     - -0.356 to -0.013 / -0.211 to -0.044 / -0.149 to -0.043 ns
     - -0.359 to -0.012 / -0.214 to -0.046 / -0.151 to -0.045 ns
   * - West band with OCV (OCV-free), ss
     - 0.210 (0.021) ns
     - 0.210 (0.021) ns
   * - Timing models, largest error, func ss / tt / ff, shift
     - 0.0015 / 0.0011 / 0.0010, 0.0018 ns
     - 0.0016 / 0.0011 / 0.0009, 0.0018 ns
   * - SRAM paths at ss, worst slack (largest arc tolerated)
     - read address +3.72 (3.95), write +1.75 (1.98), read data +0.21 ns (1.14)
     - read address +3.54 (3.76), write +1.77 (2.00), read data +0.18 ns (1.10)
   * - SRAM input hold, ff
     - +0.289 ns
     - +0.279 ns
   * - Wire length, vias, cell area
     - 3,254,963 um, 509,663, 614,936 um2
     - 3,255,332 um, 509,725, 614,832 um2
   * - IR drop
     - 5.98 mV
     - 5.98 mV

The sink net repair gave 0.201 ns at the worst sink net, within the 0.22 ns limit, against 0.217
ns in release 1.2. It upsized no leaf in this run: the ECO stage's own extraction put
``clk_leaf_204`` at 0.180 ns, not over its 0.18 ns aim, and its log says so.

The core skew read nominally at ss is 0.454 ns, 0.037 ns more than release 1.2's and 0.104 ns
above the aim of about 0.35 ns, still within the 0.7 ns limit. This build's placement differs
from the release run's (``runs/determinism.rst``), and its ECO balance resized 9 cells and ended
at a spread of 0.711 ns at ss (late arrivals 2.697 to 3.151 ns), where the release run's resized
16 and ended at 0.681 ns. Why the placements lead to these spreads was not looked into.

Global routing and later, run again
-----------------------------------

A second build ran the stages from global routing to finishing again on this run's own files. It
was a clean clone of 269d845 in ``/var/cache/hB`` with ``build/`` a link to
``/var/cache/hB-build``, into which this run's files up to ``timing.odb`` were copied with their
checksum and recipe keys. The synthesis key holds the checkout's absolute path, so ``make`` was
told to take ``timing.odb`` as it was (a first try with a plain ``make finish`` began synthesis
again and was stopped)::

    make -o build/flow/timing.odb finish

It ran from 15:03 to 16:32 beside this run's sign-off, at 12 threads, and ``make gds`` followed
in the same way.

Its logs of global routing, antenna repair, detailed routing, the ECO stage and finishing equal
this run's apart from times, and so do ``route.guide``, the ECO stage's lane report, the final
DEF and netlist, and the final SPEF apart from its ``*DATE`` line. KLayout's ``strmcmp`` found
the two GDS files equal in their layout (they differ in the header's time). The databases from
``grt.odb`` on differ byte for byte, while the DEF files written from the two ``grt.odb`` and
the two ``route.odb`` files are equal; ``runs/determinism.rst`` says where the databases differ.
