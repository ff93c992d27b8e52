=================================================
Bench: the t_fab_in check after a cut data phase
=================================================

The interface specification (Latencies) gives ``t_fab_in`` as 6
``fabric_clk`` from ``fabric_rst_n`` low to ``ahb_hreadyout`` high and
``ahb_hresp`` low while the reset lasts. The bench judged the AHB outputs
in reset from cycle 7 only when the reset cut no data phase. When
``data_active`` or ``data_next`` was set at the reset, a second constant
of 16 took the place of 6, so ``ahb_hreadyout``, ``ahb_hresp`` and
``ahb_hrdata`` were judged only from the 17th reset cycle. That constant
dates from a specification that allowed 13 cycles for a cut data phase.
Review row R18 fixed the slave and removed the figure, but the check was
not brought back. A slave that held ``ahb_hreadyout`` low in reset cycles
7 to 16 after a cut data phase passed every check of the project.

Fix
===

The base bench and eco/tb.patch are released and stay as they are.
eco/tb_eco3.patch, the 1.3 bench, now judges every fabric reset from
cycle 7 on, a cut data phase included, and drops the second constant. The
patch is the difference between the 1.1 bench and the new 1.3 bench, and
applying eco/rtl.patch, eco/tb.patch, eco/rtl_eco3.patch and
eco/tb_eco3.patch to copies of rtl/ and tb/ gives that bench exactly.

The check fails where the old one passed
========================================

A scratch copy of the 1.3 RTL, with the slave changed as below, holds
``ahb_hreadyout`` low up to the 12th cycle of a fabric reset that cut a
data phase (the raw pin bounds the hold, so nothing changes after the
rise)::

  +  input  logic        pin_low,    // fabric_rst_n low, raw
  ...
  +  always_ff @(posedge clk) begin
  +    if (!pin_low) begin
  +      hold_count <= 4'd0;
  +      cut_seen   <= 1'b0;
  +    end else begin
  +      if (hold_count != 4'd15) begin
  +        hold_count <= hold_count + 4'd1;
  +      end
  +      if (busy) begin
  +        cut_seen <= 1'b1;
  +      end
  +    end
  +  end
  ...
  -      ahb_hreadyout <= !early_access_next;
  +      ahb_hreadyout <= !early_access_next && !(cut_seen && pin_low && hold_count < 4'd11);

with ``.pin_low (!fabric_rst_n)`` at the top. The twelve runs of the 1.3
design description, built with Verilator as sign-off builds them:

.. list-table::
   :header-rows: 1

   * - sources
     - old 1.3 bench (check from cycle 17)
     - restored 1.3 bench (check from cycle 7)
   * - 1.3 RTL
     - 12 of 12 pass (fourteenth run)
     - 12 of 12 pass
   * - scratch slave
     - 12 of 12 pass
     - 11 of 12 pass, ``bridge_resets`` fails

The failing line::

  BENCH FAIL: AHB outputs hreadyout 0 hresp 0 hrdata 00000000 after 7 fabric cycles with fabric_rst_n low

The scratch copy was not committed, and it is no test of the project.

Sign-off checks that use the bench
==================================

The main build started from an empty folder, and ``make THREADS=8 eco3``
rebuilt 1.0 to 1.3 in 4 h 5 min. The final DEFs of 1.0, 1.1 and 1.2 equal
runs/release_def_sha256.txt, and the 1.3 final DEF (23820e4c...) equals
the fourteenth run's. ``make eco3-synth`` gave the synthesized 1.3
netlist. Then, with the new patch (be7e374), ``signoff run
signoff/laholm_tess_eco3.toml --only design,bench,coverage,mutants,gatesim``::

  PASS  design       14 of 14 items passed, 29 s
  PASS  bench        16 of 16 items passed, 76 s
  PASS  coverage     3 of 3 items passed, 82 s
  PASS  gatesim      24 of 24 items passed, 182 s
  PASS  mutants      2 of 2 items passed, 246 s

.. list-table::
   :header-rows: 1

   * - figure
     - fourteenth run (old bench)
     - restored bench
   * - bench runs
     - 16 of 16
     - 16 of 16
   * - lines, branches
     - 99.7%, 99.4%
     - 99.7%, 99.4%
   * - gatesim, synthesized and final netlists
     - 24 of 24
     - 24 of 24
   * - mutants, all and control
     - 29 of 30, 19 of 20 (survivors 5, 103)
     - 29 of 30, 19 of 20 (survivors 5, 103)

The other checks of the level were not run again, because no input of
theirs changed. No figure of runs/signoff.csv was written (no
``--record``).

The hand-made mutants of the fix, whose run uses the ``registers`` run of
the bench, were run again with the new patch (``make eco3-mutants``)::

  eco3 mutants: PASS, 4 killed, 1 proved equivalent, 0 survived, 0 not judged, of 5 mutants in 1241 s

CI (``bash .ci/run`` with an empty home, in a clean clone of be7e374), which
runs ``laholm_tess_eco3 --only lock,design,bench``: 10 passed, 0 failed,
16 min 27 s.
