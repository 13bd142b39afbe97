Repeatability of the routing stages
===================================

The release 1.1 record says that its databases from global routing on differ byte for byte from
the candidate's run of the same inputs while the stages' logs agree. The candidate's build was no
longer on hand. The build that was on hand beside release 1.1's is the validation run's (the
Validation run section of the release 1.1 record), recognized by its ECO stage's 32 routing
violations and its sign-off, which failed only on the record. It is not a run of the same inputs.
Its timing stage ran the script from before eb980e1 and padded the 21 west lanes, so its
``timing.odb`` already differs, and so do the logs from the timing stage on:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Validation run
   * - Timing log, west lanes
     - ``func setup slack 5.947741, no delay cells``
     - ``func setup slack 5.802761, 21 delay cells``
   * - Instances and nets in ``timing.odb``
     - 119,725 and 72,524
     - 119,746 and 72,545 (``u_fe_capture/west_pad_*``, ``dlygate4sd1_1``)
   * - Global route, wire length and vias
     - 4,245,197 um, 474,661
     - 4,245,839 um, 474,736
   * - Antenna stage, diodes
     - 1,988
     - 1,981
   * - Detailed route, wire length
     - 3,249,421 um
     - 3,250,246 um
   * - ``grt.odb``, bytes
     - 94,154,024
     - 94,172,320

The databases up to ``cts.odb`` are equal, and the two ``timing.odb`` files first differ at byte
1,728,079. The record's 36 bytes match no pair of these builds' databases, and they could not be
checked against the candidate's.

Repeat runs
-----------

To test the stages themselves, the global-route stage was run twice side by side on a copy of
release 1.1's ``timing.odb``, each in its own folder with ``FLOW_DIR`` and 3 threads, then the
antenna stage (3 threads each) and detailed routing (4 threads each) on each result. Release 1.1
ran the same scripts on 7 threads. The commands are the Makefile's recipes, for example::

    FLOW_DIR=build/flow/a openroad -no_init -no_splash -threads 3 -exit \
      -log build/flow/a/logs/grt.log flow/grt.tcl

.. list-table::
   :header-rows: 1

   * - Database
     - Run A
     - Run B
     - Release 1.1
   * - ``grt.odb``
     - 7b95e56c
     - 7b95e56c
     - 7b95e56c
   * - ``route.guide``
     - ca3652e9
     - ca3652e9
     - ca3652e9
   * - ``antenna.odb``
     - d52aa4da
     - d52aa4da
     - d52aa4da
   * - ``route.odb``
     - 2827b3ca
     - 2827b3ca
     - 2827b3ca

The checksums are the first digits of each file's MD5. The logs of the three runs differ only in
run time and memory, and the detailed router's violation and antenna reports are equal. The two
global-route stages took 30 min side by side, the antenna stages 2 min and detailed routing 62
min.

Global routing and antenna repair give the same bytes at 3 and 7 threads, and detailed routing at
4 and 7 threads, so no script was changed. A search of the databases' strings found no path or
date. The block's properties are the resizer's sizing limits, the floorplan's utilization and the
bus order of nine ports, and ``cts.odb`` already holds all of them. Note that ``grt.odb`` also
keeps the global routes as guides (521,916 on 72,729 nets), so a byte compare covers them as well.

A difference between the routing databases of two runs of equal ``timing.odb`` therefore points
at their inputs; the placement and timing stages are another matter (next section). Before you
compare figures, compare the two runs' scripts and stage logs. The checksums under
``build/flow/sums`` name the scripts only where ``make`` ran every stage, which the validation run
did not.

Two release runs of equal inputs
--------------------------------

The release runs of cb04a97 (failed) and 8bc18f1 (release 1.2) ran every stage up to detailed
routing from the same scripts and inputs (the commits differ in ``flow/balance.tcl`` and records
only), each on a clean clone at 12 threads. Their databases, by the first digits of each file's
MD5:

.. list-table::
   :header-rows: 1

   * - File
     - cb04a97
     - 8bc18f1
   * - ``synth.v``, ``synth.odb``
     - 1ed89759, 22b9e2d6
     - equal
   * - ``floorplan.odb``, ``scan.odb``
     - f7bed8c6, cb4226f5
     - equal
   * - ``place.odb``
     - ee0c7e2c
     - ad749895
   * - ``cts.odb``
     - d959ae35
     - equal
   * - ``timing.odb``
     - 03a45ca3
     - d2a29ba0
   * - ``route.guide``
     - da798762
     - equal
   * - ``grt.odb``, ``antenna.odb``, ``route.odb``
     - 0d6d416c, a5a12c7c, 140315ad
     - e0fad15a, db8d5c0b, 83a74604

``place.odb`` and ``timing.odb`` differ in 3 bytes each, all in one instance,
``u_filter/_19767_`` (``nand2_1``): the same master at the same place, in orientation R0 in the
first run and MY in the second (read back with ``odb``). The placement and timing stages both end
with ``optimize_mirroring``, and the tree stage's legalization sets the orientation back, which is
why ``cts.odb`` is equal again. The timing stage began from equal ``cts.odb`` files, so
``optimize_mirroring`` turned that cell differently on equal input. The routing databases differ
from there on, while the global routes (``route.guide``) are equal and the logs give the same
global-route wire length (4,255,437 um), detailed-route wire length (3,254,963 um), vias
(509,663) and diodes (164).

So the flow of release 1.2 is repeatable in its figures but not byte for byte from placement on:
compare two builds of it by their figures and logs. The cause, and the change after the release
that removes it, follow.

Mirroring in a session of its own
---------------------------------

These runs came after release 1.2, on a newly laid machine of the same kind with the same
OpenROAD (26Q2), in scratch folders under ``/var/cache``.

**The cause.** A build of 430f94b (the release's flow with the ECO stage's sink net repair, which
comes later than these stages) was run with ``make`` at 12 threads to its timing stage. Its
``synth.v``, ``synth.odb``, ``floorplan.odb`` and ``scan.odb`` equal both release runs' above,
but its ``place.odb`` (19e56a7b) and ``cts.odb`` (6151e7bb) equal neither. The earlier builds had
gone with their machine, so where they differ was not read. On this build:

- Two timing stages of that flow from the build's ``cts.odb``, side by side at 2 threads each,
  with the mirroring step's debug output on (``set_debug_level DPL opt_mirror 1``), printed equal
  logs up to the mirroring. Both took the same 70,168 candidates, in different orders (7,213
  lines of the lists differ in place), and they mirrored 28,389 and 28,388 cells. One
  ``timing.odb`` (f94efa98) equals the build's own, the other (520849a0) does not.
- ``optimize_mirroring`` sorts the nets by half-perimeter length and visits the cells at the edge
  of each net's box in that order, each turn judged with the turns before it. In OpenROAD's public
  source the nets come from a hash table keyed by their addresses, so nets of equal length keep an
  order that follows where they lie in memory. The installed binary's source was not read.
- In sessions that only read a database, the order did not vary. ``optimize_mirroring`` on a copy
  of the build's ``place.odb`` (1 thread), in three sessions with the kernel's address
  randomization and three without it (``setarch x86_64 -R``), mirrored the same 3,325 cells to
  equal orientations each time, and two sessions of each kind with the debug output on listed
  their 68,825 candidates in one order.

**The change (9afabbd).** The placement and timing stages now end with the legal database
(``place.legal.odb``, ``timing.legal.odb``), and ``flow/mirror.tcl`` mirrors it in a session of
its own, checks it as the stage did and writes ``place.odb`` or ``timing.odb``. Both sessions are
in the stage's recipe, and the stage keys name ``flow/mirror.tcl``. The change moves no cell: it
only fixes the order in which the candidates are visited.

**Repeat runs.** Two timing stages of 9afabbd from the build's ``cts.odb`` (2 threads, the
mirroring session at 12) wrote equal ``timing.legal.odb`` (19448f14) and ``timing.odb`` (f94efa98)
files. Then two clean clones of 9afabbd, each with ``build/`` a link to an empty folder, ran
``make timing`` (B, alone) and ``make signoff`` (A, after B) at the pinned 12 threads. The
machine was shut down while A was in global routing, so A's later stages were neither finished
nor compared:

.. list-table::
   :header-rows: 1

   * - File
     - Build A
     - Build B
   * - ``synth.v``, ``synth.odb``, ``floorplan.odb``, ``scan.odb``
     - 1ed89759, 22b9e2d6, f7bed8c6, cb4226f5
     - equal
   * - ``place.legal.odb``, ``place.odb``
     - e0bb2310, 1b19bb0f
     - equal
   * - ``cts.odb``
     - 6151e7bb
     - equal
   * - ``timing.legal.odb``, ``timing.odb``
     - 19448f14, f94efa98
     - equal

Both mirrored 27,739 cells at placement and 28,389 in the timing stage. Build A's ``timing.odb``
equals that of the 430f94b build, whose placement had mirrored 27,738 cells: the tree stage's
legalization set the one differing cell back, as in the release runs.

A second machine, and global routing on
---------------------------------------

After a restart on another newly laid machine of the same kind, a clean clone of 269d845
(9afabbd with this record) ran ``make signoff`` and ``make release`` at 12 threads
(``runs/main_after_1_2.rst``).
Its files from ``synth.v`` to ``timing.odb`` equal builds A and B above, checksum for checksum,
and it mirrored 27,739 and 28,389 cells. With the mirroring in its own session, builds on two
machines agree byte for byte through the timing stage.

A second build then ran global routing to finishing again from that run's ``timing.odb`` (same
commit, its own clone and build folder, ``make -o build/flow/timing.odb finish``). Its logs equal
the first build's apart from times, and so do ``route.guide``, the final DEF and netlist, the final
SPEF apart from its date and, by KLayout's ``strmcmp``, the GDS layout. The databases differ from
``grt.odb`` on (94,211,613 and 94,211,605 bytes). Read with OpenROAD's Python interface, the two
``grt.odb`` files hold every instance, net, pin and global-route guide under equal numbers and with
equal content, and the DEF files written from them are equal; so are the DEF files written from
the two ``route.odb`` files. The difference that was found is in the pins' preferred access
points: equal in place, but numbered differently on 30 pins of five cells (``u_fifo/_0959_``,
``_1157_``, ``_1177_``, ``_1557_`` and ``u_search/_20300_``). Pin access runs at the pinned 12
threads in the global-route stage (28 min 45 s of processor time in 2 min 28 s), so the numbering
can follow the order in which its threads finish; the tool's source was not read to confirm it,
and what the 8 bytes of size difference hold was not found.

Pin access at one thread would cost about half an hour more a build, and was not tried. From
global routing on, compare two builds by their DEF, netlist, SPEF, GDS layout and logs, not by the
databases' bytes.

Not checked
-----------

The flow of release 1.2 mirrored differently between runs on one machine, so its builds on two
machines (the release runs' and the first newly laid one, which differ from ``place.odb`` on) say
nothing more about the machines; the flow of 9afabbd gave equal files through ``timing.odb`` on
two machines. The stages from global routing on were run twice on one machine only. A different
build of the tool can route differently.
