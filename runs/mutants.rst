Surviving mutants
=================

Sign-off's mutation check draws 30 mutants over all modules and 20 in control logic. The bench
catches 29 and 18 of them (bars 26 and 14), in every run since the first pass, and the same three
survive. Each was examined to find a port-level test that would catch it. None exists, for the
reasons below, so the bench is unchanged and the three stay listed as misses. The same holds for
the RTL with gated macro port clocks (commit e712e14), where two hand-written mutants of the port
gates also survive (see Port clock gates below).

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

Port clock gates
----------------

Each macro port's clock passes a gate whose enable is the port's chip select (``u_write_gate`` and
``u_read_gate`` in ``sram_512x32``). On commit e712e14, ``signoff run signoff/helena_chn.toml -j 6
--only design,bench,mutants`` gave 29 of 30 and 18 of 20 with survivors 11, 103 and 108 as above.
Its only mutant in the wrapper was 8 (``w_en`` of ``u_snap_0`` stuck at 0 in ``!w_en``, the chip
select, caught by the workload run), and none was drawn on a gate's ``GATE`` or ``SCE`` pin.

The gate mutants were therefore written by hand, each alone, into ``rtl/sram_512x32.sv`` of a
scratch copy of commit e712e14 with a build folder of its own, and the bench was run on each with
``signoff run signoff/helena_chn.toml -j 6 --only design,bench --out build/signoff-mutant``. The
unchanged RTL passed the bench with 16 of 16 items in the mutation run above.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Effect on the macros
     - Bench
   * - ``GATE`` of ``u_read_gate`` stuck at 1 (``.enable (1'b1)``)
     - ``clk1`` of every macro runs on every edge
     - PASS, 16 of 16 items, survives
   * - ``SCE`` of ``u_write_gate`` stuck at 1 (``.scan_en (1'b1)``)
     - ``clk0`` of every macro runs on every edge
     - PASS, 16 of 16 items, survives
   * - ``GATE`` of ``u_write_gate`` stuck at 0 (``.enable (1'b0)``)
     - no macro is ever written
     - FAIL, 12 of 16 items: workload, saturation, sweeps and core_reset

A port gate held open gives the port the free clock of release 1.1. At the extra edges the macro
samples its chip select deasserted and neither reads nor writes, so its contents and the data of
every read are unchanged. The only other effect is that the model sets ``dout1`` unknown 1 ns
after each extra ``clk1`` edge. The read-data flops take ``dout1`` at the first edge after a read,
before it goes unknown, and nothing reads it later. No port changes, and the mutant only spends
the power that the gate saves (up to 2.21 mW a port at tt in the view). The bench judges function
and not power, so these two survivors stay listed. They are not in sign-off's figures. A gate
mutant shows at a port only where the gate stays closed on an access, as in the third row, where
the sign-off run printed::

    fail run/test=saturation: BENCH FAIL, after: [237345 ns] ERROR SPECTRUM word 0 of the clipped channel: expected 00000080, read 00000000
    fail run/test=sweeps: BENCH FAIL, after: [305213 ns] ERROR STATUS after sweep 2: expected 00100000, read 00000000 (mask 001f021f)

Sweep count mutant
------------------

This mutant was not in sign-off's draw. It inverts the load condition of the last sweep's counts
in ``search_fft`` (line 273 at commit 0b8b7c6)::

    old: if (sweep_end) begin
    new: if (!(sweep_end)) begin

The counts are then loaded in every cycle except the one that ends the sweep. During a sweep
``SWEEP_CYCLES`` and ``SEARCH_CYCLES`` follow the running counts, and after it ``SWEEP_CYCLES``
reads one more than the sweep took, because the count still advances in the cycle of
``sweep_end``. The locked bench passes on it. It reads the two registers once, after the second
sweep of its workload run, and holds ``SWEEP_CYCLES`` only to the window seen from the ring
(10,002 to 10,154 cycles there), and it never reads them while a sweep runs.

The bench in ``tests/sweep_counts/`` covers both effects. It reuses the locked ring driver and
runs three sweeps: one started before the stream is enabled, one started with the stream running
and one from an interval start. For each start it places the landing cycle L from the ring edge
at which the bridge flips its request toggle, and finds the capture's first valid channel 0 at
the east pins from L + 3 on. ``SWEEP_CYCLES`` must then be exactly 10,035 plus the cycles that
the capture waited past L + 3, and ``SEARCH_CYCLES`` must be 497 (specification, Schedule). Both
registers are also read during the capture and during the search of the second and third sweeps,
where they must keep the previous sweep's counts. The configuration names it as an extra bench,
so sign-off runs it in the coverage and mutants checks, and with no mutant on every run must pass
there. Sign-off does not count it at a release, where the locked bench alone binds.

Both benches were run on a clean clone of 0b8b7c6 with the mutant written into
``rtl/search_fft.sv``, with ``signoff run signoff/helena_chn.toml -j 12 --only lock,design,bench``
and then ``--only coverage,mutants``, each with its own ``--out``.

.. list-table::
   :header-rows: 1

   * - RTL
     - Locked bench
     - ``sweep_counts_tb``
   * - Unchanged (0b8b7c6)
     - PASS, 16 of 16 items, ``bench_sweep_cycles`` 10,049
     - PASS in coverage and mutants: 10,239, 10,048 and 10,050 cycles, each as expected
   * - Mutant
     - PASS, 16 of 16 items, ``bench_sweep_cycles`` 10,050
     - FAIL in coverage and mutants, 9 errors

The mutant run printed::

    error run: with no mutant on, run test=counts of sweep_counts_tb does not pass on the RTL as Yosys reads it: BENCH FAIL, after: [166049 ns] ERROR SWEEP_CYCLES after sweep 1: read 10240, expected 10239

and the bench's log lists the reads during the next sweep::

    [168652 ns] ERROR SWEEP_CYCLES during the capture of sweep 2: expected 00002800, read 00000066 (mask ffffffff)
    [169953 ns] ERROR SEARCH_CYCLES during the capture of sweep 2: expected 000001f1, read 00000000 (mask ffffffff)
    [200434 ns] ERROR SWEEP_CYCLES during the search of sweep 2: expected 00002800, read 00000a55 (mask ffffffff)
    [296730 ns] ERROR SWEEP_CYCLES after sweep 2: read 10049, expected 10048

The unchanged row's figures come from ``.ci/run`` on a clean clone of 0b8b7c6 with an empty
HOME (``make ci: passed`` in 769 s), whose mutants check passed with 29 of 30 and 18 of 20 and the
same three survivors. The three sweeps' captures waited 204, 13 and 15 cycles past L + 3.

Weakness found on the way
-------------------------

Reasoning about mutant 103 showed one case that was not simulated: if ``clk`` stops for the
whole of a ring-side reset, the core end never sees the ring held, takes the cleared request
toggle as a new request and executes the held request again. Stopping the core clock during a
reset is outside the supported operation in the integration notes, and the case is listed in
the README.
