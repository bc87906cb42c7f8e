RTL freeze
==========

The RTL is frozen at commit bd1a8c4, the RTL of placement run 5 and of
runs 7 to 10.  The routed results of run 10 call for no RTL change: the
bench, coverage and mutant runs pass on it, and the misses that remain
(shift-mode hold between the trees, clk_trk's tree spread, two routing
markers, and those in signoff/pending) are in the constraints, the clock
tree and the layout.  From here on an RTL change needs a reason from a
report, a review finding or a failing test.

Coverage on the frozen RTL, from ``make coverage`` (signoff's coverage
check over the 12 bench runs), is 99.3% of lines (1,190 of 1,198) and
99.0% of branches (415 of 419).  It runs in CI.

Die area
--------

The routed die of run 10 is 225.504 um by 225.45 um, 50,840.9 um2.  Its L
core (the core box of 48,910.4 um2 less the notch) is 39,755.3 um2, and the
cells, taps and macros fill 53.72% of it at the global route, without
fill.  The L that 54% utilization gives holds the same 21,358 um2 in
39,552 um2 of core.  Scaled at the same proportions, with the 2.16 um ring
kept, that is a core box of 220.62 um by 220.57 um and a die of 224.94 um
by 224.89 um, 50,586 um2.

Freeze lifted for release 1.1
-----------------------------

The freeze at bd1a8c4 is lifted for one functional defect of the timing
loop, review finding S8. The interpolant evaluated x(n + mu) on x[n-2] to
x[n+1], so a positive mu fell in the outer interval, where the occupied
band saw only about 0.28 of the delay asked for, and a positive residual
timing error above about 0.14 sample was never removed. The model's
convergence test (test_fractional_mu_follows_delay) was kept as an expected
failure for that reason.

The change touches the Farrow resampler (interpolation at n - 0.5 + mu),
the loop control's discriminator (offsets 0 and +1, normalised by their
mean), the correlator's long-prefix rule (the product at long-prefix index
1,088 made with the delayed sample halved) and the egress (a completed beat
is offered on the clk_io edge on which it completes when its beam buffer is
empty). The floorplan, constraints and outline stay as released. The RTL is
frozen again once the change has been taken through the full flow, at the
commit named here then.
