East timing model on the release 1.1 database
============================================

The hand-off's constraints and model steps and ``make model-check`` ran on commit 16ef51a, which
became 05a92fb when the branch moved onto main with the same flow and check scripts. The build held
release 1.1's routed database (commit 6c9002b), sign-off's parasitics and the SRAM views of ``make
views``. The view sessions ran three at a time on one thread each, and the model check on two
threads.

Cause
-----

The release 1.1 ``func`` models were 0.234 to 0.237 ns pessimistic on the east lanes at ss. The
38 east flops and the ``east_clk`` path hang on one leaf, ``clk_east_leaf``, and every model arc
to a lane or to ``east_clk`` contained the tree from ``clk`` down to it. The model check's model
side derates the lane arc late and the ``east_clk`` arc early, or the reverse, as a chip would,
while flat timing gives the 5% spread on the shared path back as common-path credit. The credit at
the leaf is 2.471 - 2.236 = 0.235 ns at ss, which is the error.

A change of arc values can carry that credit only if both the lane arcs and the ``east_clk`` arc
lose the whole shared delay, because one value per arc must serve both the late and the early
derate. Two other forms were tried on small libraries first. A Liberty internal pin for the leaf
got no credit from OpenSTA, which put the common pin at the block's ``clk`` pin. Two internal pins
in series got the full credit in OpenSTA on a Verilog netlist, but OpenROAD links the block from
its LEF abstract, which has no such pins, so the east arcs vanished there (``generated clock
east_clk source pin ... missing paths from master clock clk``, then ``No paths found``).

Fix
---

In ``func`` the model step finds the leaf as the driver of ``u_east/u_east_clk_buf/A``, checks
that each of the 38 lanes is launched by a flop on that net, and subtracts the leaf's nominal rise
arrival from every delay table of the lane and ``east_clk`` arcs (78 tables). The same amount
comes off ``east_clk``'s fall, because the fall through the shared path is 0.102 ns faster at ss
(2.252 against 2.354 ns) and subtracting it would move the falling edge against the lanes. The
``shift`` models are unchanged, since the shift constraints time the lanes against ``clk``. The
model check now holds every port to 0.030 ns and compares the east lanes against ``clk`` in
``shift`` as well::

    East leaf clk_east_leaf/X, 2.3536 ns after clk
    Wrote the func model at ss_100C_1v60, edits: derated 155 retyped 0 combinational 2 dropped 4 shortened 78 noted 1

Results
-------

Before is release 1.1's six models, after is those of 16ef51a, both judged by the new model check.
Errors are model slack less flat slack, setup and hold together.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - East lanes before (ns)
     - East lanes after (ns)
     - Other ports, largest (ns)
   * - ``func`` ss
     - -0.2368 to -0.2340
     - -0.0015 to +0.0014
     - +0.0016
   * - ``func`` tt
     - -0.1343 to -0.1325
     - -0.0009 to +0.0010
     - +0.0010
   * - ``func`` ff
     - -0.0912 to -0.0897
     - -0.0007 to +0.0008
     - +0.0010
   * - ``shift`` ss
     - -0.0018 to +0.0016
     - the same
     - +0.002
   * - ``shift`` tt
     - -0.0011 to +0.0013
     - the same
     - +0.001
   * - ``shift`` ff
     - -0.0010 to +0.0009
     - the same
     - +0.001

The east lanes are compared against ``east_clk`` in ``func`` and against ``clk`` in ``shift``. The
``shift`` models of both commits are the same bytes. The other ports' figures in ``shift`` come
from the per-port table, which prints three decimals. The check on release 1.1's models ended
``MODEL CHECK FAIL: func ss_100C_1v60: 76 miss(es), first: east_i[0]: model -0.235 ns from
flat``, with 76 misses at tt and at ff too, and the check on 16ef51a's models ended ``MODEL
CHECK PASS``.

The ``func`` ss model read in OpenROAD with the block's LEF abstract gives the same east slacks as
the model check's OpenSTA session (``east_i[0]`` -0.3217 and -0.4088 ns, ``east_frame`` -0.4081 and
-0.3411 ns).

Not checked
-----------

The model check does not time a receiver on the falling edge of ``east_clk``. One comparison of
flat timing and the ``func`` models, with the lanes' output delay taken from that edge, put the
model 0.0105 ns (setup) and 0.0094 ns (hold) optimistic at ss, 0.0062 and 0.0057 ns at tt, and
0.0042 and 0.0039 ns at ff. Flat timing credits the smaller spread of the fall at the leaf there.

``make release`` was not run in one piece, so the delivered timing and the manifest did not run on
these models. A path from ``east_clk`` logic into ``clk`` logic at chip level comes out early by the
leaf's delay with the ``func`` models, and nothing here checks that a chip avoids it.
