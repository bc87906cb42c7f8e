Mutants
=======

signoff's mutant check draws 30 mutants over all modules and 20 more in
control logic, and needs 26 and 14 of them caught. The first run on the
complete RTL caught 25 of 30 and 14 of 20. The bench then gained four
checks, each justified by the specification and each seen to fail on its
mutant:

- the round-robin order of the beam port under short stalls (the egress
  arbiter's last-served state);
- marks landing in every FIFO entry before a swap (a selection bit of one
  FIFO entry);
- a reset in test mode with scan_clk on every clock mux, after which the
  ready outputs must rise (the clk_trk mux's scan input);
- random APB address, data and direction while PSEL is 0 (the bridge's
  write-data load).

A new model case, low_level, runs the loops on magnitudes below 2^16, so the
timing discriminator's low bits are not shifted away.

The run on the final RTL of this landing (``make mutants``, RTL of commit
bd1a8c4) reads::

   PASS  mutants      2 of 2 items passed, 164 s

with 28 of 30 caught overall and 16 of 20 in control logic. The survivors of
this run and of the run before it have no port-level test, for the reasons
below (93 survived only the earlier run).

==== =========================================== =================================================
no.  mutant                                      why no port can show it
==== =========================================== =================================================
15   peak search, early magnitude bit 2 on the   The register only changes on edges where the
     hold path (beam 1)                          window is out of order, which the beam's clock
                                                 gate never passes between capture and use.
26   MAC seq_run of beam 2 stuck at 1            A disabled beam computes with zero weights, and
                                                 the tracker ignores its output. Only power moves.
93   correlator read enable stuck at 1           Extra reads of the delay line whose data is never
                                                 used, and which never meet a write.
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

Unit-boundary assertions
------------------------

Five of these survivors break a behaviour that the specification states at a
unit boundary. The testbench now checks each of them with an assertion on
internal signals, in its section "Unit boundaries, RTL only".

These assertions cannot be part of the bench that sign-off runs. Sign-off
builds the bench for the RTL, both netlists and the mutants with the same
defines (``FUNCTIONAL`` and ``UNIT_DELAY``), it hands the netlists and the
mutated design to the bench as one flat ``ulbf`` module, and its design check
rejects any reference into ``dut`` in the preprocessed bench. The section is
therefore compiled only when ``ULBF_UNIT_CHECKS`` is defined, which sign-off
never does. With sign-off's defines, ``verilator -E`` gives the same 1,991
lines of bench before and after the change, so the netlist and mutant runs
are unchanged. It follows that the sign-off mutant count does not move, and
these five remain survivors of ``make mutants`` until a port-level test is
found for them.

The assertions run in ``make bench-units``, part of ``make ci``, which
builds the bench on the RTL with the command that sign-off logs for its
bench build (``bench/build.log.cmd``), with ``-DULBF_UNIT_CHECKS`` added, and
runs all 12 runs. Each survivor was applied by hand to a copy of
the RTL and run through all 12 runs of the bench, with and without the
define. Without it every run passed, so the hand-made change still survives
the port checks. With it the assertion failed in the runs below.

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
==== ============================ ========================================= ==========================

The first failure of each reads::

   26   ERROR at 48423.232 ns: beam 2: MAC clock gate open in a frame that the beam does not compute
   93   ERROR at 59.829 ns: beam 0: delay line accessed without a sample of the beam
   101  ERROR at 774.114 ns: configuration response changed while the acknowledge was up
   102  ERROR at 3642.650 ns: beam 1: mac_sample changed at the end of phase 5
   103  ERROR at 10886.436 ns: out_* flags changed while out_toggle held

The hand-made changes follow the mutants' descriptions. 26 forces only the
MAC's copy of beam 2's run flag, 102 inverts the load condition of beam 1
alone (through a beam parameter added to the copy of the MAC), and 103 lets
``out_long`` alone load ``last_long_q`` on every clk_dfe edge out of reset.
The line of mutant 93 (``g_delay_port[1].read_now``) was removed when the
delay-line access was rewritten in commit bd1a8c4. The same fault was
applied to the current RTL instead, with the read qualifier of the
delay-macro enable (a valid sample and a full line) forced to 1 for every
beam.

On the unmodified RTL the bench built with ``ULBF_UNIT_CHECKS`` passes all
12 runs with no assertion failure. A sign-off run of the working tree with
``--only lock,design,bench`` reads::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 17 s
   PASS  bench        17 of 17 items passed, 41 s

Survivors without a stated behaviour
------------------------------------

15 and 108 change nothing that the specification states, so no assertion
was added for them. Both hand-made changes also pass all 12 runs with
``ULBF_UNIT_CHECKS`` defined.

- 15 changes beam 1's early magnitude only on gated edges without an
  in-order sum. From the capture at offset -1 until the discriminator reads
  it, every edge of the beam's clock carries an in-order sum, and a window
  that breaks in between is discarded, so the discriminator always reads the
  magnitude at offset -1 (specification 4.6). What the register holds
  outside that span is not specified.
- 108 loads beam 0's pending offset in every cycle and not only with beam
  0's sum. The offset comes from the symbol position, which every beam
  shares, so the bank still carries beam 0's own offset whenever its sum is
  new. Only ``corr_offset`` of a frame without a new beam-0 sum differs, and
  the specification (8.3) gives ``corr_offset`` a meaning only together with
  ``corr_valid``.

Not run: ``make mutants`` and the gate-level simulation. The netlist runs
were not repeated, because the bench that they compile has not changed.
