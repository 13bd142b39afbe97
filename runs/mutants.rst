Surviving mutants
=================

Sign-off's mutation check draws 30 mutants over all modules and 20 in control logic. The bench
catches 29 and 18 of them (bars 26 and 14), in every run since the first pass, and the same three
survive. Each was examined to find a port-level test that would catch it. None exists, for the
reasons below, so the bench is unchanged and the three stay listed as misses.

Method
------

Each mutant was written by hand into a scratch copy of its RTL file, with its modules renamed,
and that copy was run as a shadow beside the unchanged design inside a scratch copy of the bench,
on the same inputs, through all eleven bench runs. Every output was compared at each falling edge
of ``clk`` and ``ring_clk``, and the mutated register itself was counted where it differed. The
scratch harness is not kept in the repository. ``signoff run --only design,bench,coverage,mutants``
on the unchanged bench then gave the same figures and survivors (29 of 30, 18 of 20).

.. list-table::
   :header-rows: 1

   * - Mutant
     - Mutated state differs in
     - Port differences
   * - 11, ``scan_en`` of the delay-line clock gate held at 1
     - runs phases, clockfault, reload, resets, core_reset, test_mode
     - ``east_i`` and ``east_q`` in 7,037 cycles, every one with ``east_valid`` low
   * - 103, ``answer_rdata`` of the ring node loaded every cycle
     - every run (36 to 4,551 cycles)
     - none
   * - 108, ``draining`` set when the search transform stops
     - workload, saturation, sweeps, core_reset (up to 47,299 cycles)
     - none

Mutant 11
---------

With the gate always open, the delay line also shifts on cycles without FIFO data and takes in
the held read word. Any such cycle clears the filter's alignment, and an aligned block is good
only after four more blocks of 16 taken samples, so every good block's taps hold samples that
both designs shifted in alike. The mutant changes only the east data lanes while ``east_valid``
is low, where the interface says they carry no information. A test there would check behaviour
that the specification leaves open.

Mutant 103
----------

The ring node patches a response into the passing packet eight node cycles after the request.
The core's answer arrives at most seven cycles after the request, and the bridge writes its read
data only when it accepts a new request, which needs the next packet (nine cycles or more later).
The read data is therefore constant from the answer to the patch, and the node sends the same
bytes whether it captured them once or on every cycle. A RESET answer carries no data.

Mutant 108
----------

After the last butterfly both designs have stopped issuing. In the mutant the drain counter
runs out and ``draining`` stays set while the engine's clock gate is closed. The next channel
start, or a reset, clears it in both designs, and no output reads ``draining`` in between.

Weakness found on the way
-------------------------

Reasoning about mutant 103 showed one case that was not simulated: if ``clk`` stops for the
whole of a ring-side reset, the core end never sees the ring held, takes the cleared request
toggle as a new request and executes the held request again. Stopping the core clock during a
reset is outside the supported operation in the integration notes, and the case is listed in
the README.
