Mutants
=======

signoff's mutant check draws 30 mutants over all modules and 20 more in
control logic, and needs 26 and 14 of them caught. A run that fails or
hangs catches its mutant. The draw comes from the text of each expression,
so it stays nearly the same from one landing to the next.

1. Runs
-------

The runs of the check are given in the following table. Each run is
``make mutants`` or the same ``signoff run --only lock,design,bench,mutants``,
with the bench of its landing.

=================================  ==========  ==========  ===============================
RTL                                all         control     survivors
=================================  ==========  ==========  ===============================
first complete RTL                 25 of 30    14 of 20    before the checks of section 2
commit bd1a8c4 (release 1.0)       28 of 30    16 of 20    15, 26, 101, 102, 103, 108
commit bdd36d0 (release 1.1)       29 of 30    16 of 20    26, 101, 102, 103, 108
commit d6ab2f3 (ingress bypass)    29 of 30    16 of 20    26, 101, 102, 103, 108
=================================  ==========  ==========  ===============================

The run on the RTL of commit bdd36d0 reads::

   PASS  bench        17 of 17 items passed, 43 s
   PASS  mutants      2 of 2 items passed, 347 s

Three of its catches (7, 10 and 21) are hangs of the framing run, which
reports errors from the first transfers on and is then stopped at its time
limit. The
coverage run on the same RTL reads::

   PASS  coverage     3 of 3 items passed, 32 s

with 99.17% of lines (1,191 of 1,201) and 98.82% of branches (418 of 423).
Not reached are a request lost while the handshake is busy, the saturation
of the derotator output, the negative saturation of the Farrow output and
the late-start load of a beam's timing integral.

The run on the RTL of commit d6ab2f3, with the bench of section 4, reads::

   PASS  bench        17 of 17 items passed, 34 s
   PASS  mutants      2 of 2 items passed, 299 s

Its one hang is mutant 7 (the divider's ``io_d`` stuck at 1). The coverage
run on the same RTL reads::

   PASS  coverage     3 of 3 items passed, 34 s

with 99.18% of lines (1,216 of 1,226) and 98.60% of branches (422 of 428).
The bench of commit d6ab2f3 gives the same figures. Besides the four points
above, no run now sets MU_SAT (the ``mu_saturated`` load of an update that
saturates a timing step). The point is reached with the RTL and cases of
commit b225d92 and missed from commit 4e76fcc on, which clamps the timing
error to the range -1024 to 1024.

2. Checks added at release 1.0
------------------------------

The first run on the complete RTL caught 25 of 30 and 14 of 20. The bench
then gained four checks, each justified by the specification and each seen
to fail on its mutant:

- the round-robin order of the beam port under short stalls (the egress
  arbiter's last-served state);
- marks landing in every FIFO entry before a swap (a selection bit of one
  FIFO entry);
- a reset in test mode with scan_clk on every clock mux, after which the
  ready outputs must rise (the clk_trk mux's scan input);
- random APB address, data and direction while PSEL is 0 (the bridge's
  write-data load).

A model case, low_level, runs the loops on magnitudes below 2^16, so the
timing discriminator's low bits are not shifted away.

3. Release 1.1
--------------

With the timing-loop change the bench's own reference of the Farrow
resampler follows the central interval, y[n] = x(n - 0.5 + mu). The resets,
swap and framing runs compare every beat against that reference, and the
other runs against the model's cases. The run brought no new survivor, so
no test was added. Mutant 15 left the draw, because the register that it
changed (the magnitude at offset -1) was removed when the timing
discriminator moved to offsets 0 and +1.

4. Ingress bypass (commit d6ab2f3)
----------------------------------

With commit d6ab2f3 a sample that finds the FIFO empty is taken from the
port register, together with the pending selections merged with a
section-control transfer of its own edge (specification 4.1). The bench
already modelled a transfer on the edge of a mark, but only the resets run
produced one, right after each reset, and none of those reached the port
register path. Two faults were applied by hand to a copy of the RTL of
commit d6ab2f3 and run through all 12 runs without ``ULBF_UNIT_CHECKS``,
with the results in the following table.

=========================================== ====================== ========================
fault                                       bench of d6ab2f3       bench with the change
=========================================== ====================== ========================
FIFO entry written with the pending         fails resets seeds 1   fails resets and swap,
selections alone                            and 2                  seeds 1 and 2
sample from the port register without the   passes all 12          fails swap seeds 1 and 2
transfer of its edge
=========================================== ====================== ========================

The swap run now sends the selection of one beam, a different one at each
mark, on the edge that accepts the mark, and fails if that transfer goes
out on any other edge. Its 160 marks land in every FIFO entry and on an
empty FIFO, so both sources of the selections are compared with the
reference. The sign-off draw holds neither fault. The run brought no new
survivor.

5. Survivors
------------

The survivors of the release 1.1 run are given in the following table, with
the reason that no port shows them.

==== =========================================== =================================================
no.  mutant                                      why no port can show it
==== =========================================== =================================================
26   MAC seq_run of beam 2 stuck at 1            A disabled beam computes with zero weights, and
                                                 the tracker ignores its output. Only power moves.
101  configuration commit stuck at 1             The acknowledge comes early, but the response is
                                                 ready long before the bridge can see it through
                                                 its pclk synchronizer.
102  MAC output load condition inverted          The register still holds the finished sum over
                                                 the phases in which the tracker captures it.
103  ingress out_long loaded every cycle         The loaded value changes only at a frame end, and
                                                 the tracker captures it mid-frame.
108  correlator pending offset loaded every      Every beam's offset comes from one shared symbol
     cycle                                       position, used only with the beam's valid flag.
==== =========================================== =================================================

The run on commit d6ab2f3 leaves the same five, with the same reasons. The
run on commit 05e3b52 (the weight bank's contention and the start words
taken once, with their tests) catches 26 as well and leaves 101, 102, 103
and 108: 30 of 30 overall and 16 of 20 in control. A model of each of the
four beside the real register, compared wherever the design reads it, found
no difference in any of the 12 runs, and the same comparisons inverted
fired 35,072 times for 108, 35,076 for 102 and 9 for 103, so they were
reached. 101 rests on the timing argument alone.

108 changes nothing that the specification states. It loads beam 0's
pending offset in every cycle and not only with beam 0's sum. The offset
comes from the symbol position, which every beam shares, so the bank still
carries beam 0's own offset whenever its sum is new. Only ``corr_offset``
of a frame without a new beam-0 sum differs, and the specification (8.3)
gives ``corr_offset`` a meaning only together with ``corr_valid``.

6. Unit-boundary assertions
---------------------------

26, 101, 102 and 103, and 93 of an earlier draw, break a behaviour that the
specification states at a unit boundary. The testbench checks each of them
with an assertion on internal signals, in its section "Unit boundaries, RTL
only", which is compiled only when ``ULBF_UNIT_CHECKS`` is defined. Sign-off
never defines it, so its mutant count does not include these checks.

The assertions run in ``make bench-units``, part of ``make ci``, which builds
the bench on the RTL with the command that sign-off logs for its bench build,
with ``-DULBF_UNIT_CHECKS`` added, and runs all 12 runs. On the RTL of commit
bdd36d0 all 12 pass, and so they do on the RTL of commit d6ab2f3 with the
bench of section 4.

Each survivor was applied by hand to a copy of the RTL of commit bd1a8c4 and
run through all 12 runs, with and without the define. Without it every run
passed.

``head_select_quiet`` stands for no mutant. The head capture of commit
d6ab2f3 chooses its source at the end of frame phase 7 and captures at the
end of phase 8, which is exact only while no clk_io rising edge falls on the
first of the two. The assertion takes the frame phase at the falling edge
of clk_dfe, so that it does not race the clk_io edge that shares the next
rising edge. Its bad input, the frame counter's reset value moved from 0 to
1 in a copy of the RTL of commit d6ab2f3, puts the end of phase 7 on every
clk_io edge. Without the define 10 of the 12 runs fail on beat data and
register reads (registers and backpressure seed 2 pass). The first failure
of the workload run reads::

   ERROR at 63.899 ns: clk_io edge on the clk_dfe edge that ends frame phase 7

The assertions failed in the runs given in the following table.

==== ============================ ========================================= ==========================
no.  assertion                    stated behaviour                          runs failed (of 12)
==== ============================ ========================================= ==========================
26   ``g_mac_gate[b].``           A beam that is off does nothing, and the  4: the cases runs with
     ``mac_gate_closed``          MAC clock gate opens only for dfe_reset   ``enable`` and with
                                  or a sample of the beam in the current    ``reset``, resets seeds 1
                                  or previous frame (specification 4.2      and 2
                                  and 8.2).
93   ``delay_line_access``        The delay line takes half a write and     12
                                  half a read per sample of its beam
                                  (specification 6), so a macro is enabled
                                  only in a cycle that carries a sample of
                                  its beam.
101  ``response_held``            Response words are held in clk_dfe while  12
                                  the acknowledge is up (ULBF clock
                                  crossings, section 5, qualified scheme).
102  ``mac_sample_held``          ``mac_sample`` loads at the end of phase  10: all but registers and
                                  3 of the next frame and holds for one     backpressure seed 2
                                  frame (specification 8.2).
103  ``out_flags_held``           The ``out_*`` flags change on the edge    3: the cases run with
                                  on which ``out_toggle`` inverts and hold  ``long_prefix``,
                                  until it inverts again (specification     backpressure seed 2,
                                  8.1).                                     framing seed 1
none ``head_select_quiet``        No clk_io rising edge falls on the        12
                                  clk_dfe edge that ends frame phase 7
                                  once the datapath has left reset
                                  (specification 3.1 and 4.1).
==== ============================ ========================================= ==========================

The lines of 26, 101, 102 and 103 are the same in release 1.1. The
hand-made runs were not repeated on it.

7. Assertions in sign-off's mutant runs
---------------------------------------

Sign-off builds its mutants from the RTL as Yosys reads it, with
``read_slang --ignore-assertions``, ``flatten`` and ``chformal -remove``, and
simulates the bench against the resulting flat ``ulbf``. Four ways of
carrying the assertions into those runs were tried on a copy of the working
tree, each with a mutant run, with the results in the following table.

==================================================== ==================================================
form                                                 result
==================================================== ==================================================
``response_held`` written in ``ulbf_config_regs``    101 survives. The mutated top holds no assertion.
an ``[[extra_bench]]`` of the bench with             The check ends in ERROR: the bench does not build
``ULBF_UNIT_CHECKS`` defined                         against the flat top. An extra bench also does not
                                                     count at a release.
an assertion module under ``[[mutants.keep]]``,      The check fails, because Yosys removes an instance
with inputs only                                     whose outputs nothing reads. 101 survives.
assertion modules under ``[[mutants.keep]]`` that    101, 102 and 103 are caught (control 19 of 20). The
pass ``mac_sample`` and the configuration            modules' pins join the draw and move it. One of
acknowledge through                                  them, the clock pin of the handshake module stuck
                                                     at 0, survives, and 26 leaves the draw (all 29
                                                     of 30).
==================================================== ==================================================

The failures read::

   error run: the bench does not build: %Error: tb/ulbf_tb.sv:2162:24: Can't find definition of 'dfe_clock' in dotted variable/method: 'dut.dfe_clock'
   fail keep/ulbf_config_check: the design has 0 instances of this module

and the catches of the last form::

   %Error: ulbf_config_check.sv:29: Assertion failed in ulbf_tb.dut.u_apb_regs.u_config_check.response_held: 'assert' failed.
   %Error: ulbf_frame_check.sv:49: Assertion failed in ulbf_tb.dut.u_frame_check.g_beam[1].mac_sample_held: 'assert' failed.
   %Error: ulbf_frame_check.sv:44: Assertion failed in ulbf_tb.dut.u_frame_check.out_flags_held: 'assert' failed.

The last form is the only one that reaches the mutant runs. It needs a
pass-through module on two functional nets of the RTL, two more files in
the design's list and two ``[[mutants.keep]]`` entries. It has not been
adopted, because it would change the design's functional nets for the sake
of the draw. A check of ``mac_sample`` at the top level does not catch 26: with
it applied by hand, all 12 runs pass, because only the MAC's clock gate
shows the fault.

8. Not run
----------

The gate-level simulation and the hand-made mutant runs of section 6 were
not run on release 1.1 or on commit d6ab2f3. The pass-through form of
section 7 was not taken through synthesis. ``head_select_quiet`` checks the
RTL only, where the divided clocks rise in the same time step as clk_dfe.
No test that sets MU_SAT was added.
