=====================================
ECO 1 on the release 1.0 database
=====================================

ECO 1 adds STATUS[1] RELEASE_ERROR and brings hold to the 6 ps that the
chip's flat timing needs. We ran it on the final database of the release
run (the eleventh run, dc46dc1), copied into the main build folder, whose
final DEF has the release's sha256 (ed6c8b3e...). The scripts are those of
7c13784. Every step is ``make eco1 THREADS=8`` and the ECO's own targets,
and every figure below comes from these runs.

What the stage does
===================

flow/eco1.tcl loads the 1.0 database with its extraction, removes the fill
and opens the incremental global route. It finds the flag's inputs by
register name, adds the flag and its gates, legalizes them with every 1.0
cell locked, and saves flag.odb. Then it repairs hold with a 12 ps margin
and 20 ps of setup kept, legalizes the buffers the same way, saves
hold.odb, and stops if any 1.0 cell moved or was removed. The changed nets
lose their wires, and the incremental route ends into eco_global.odb. The
1.0 scripts do the rest: flow/eco_route.tcl routes the unwired nets and
fills, and flow/final.tcl writes the final database, DEF, netlist and
extraction.

::

    eco1: start database, setup 11.3 ps at SS, hold 2.0 ps at FF
    eco1: register bank reset _040238_, event register on clknet_leaf_9_core_clk_regs
    eco1: 12 cells added for the release error flag
    eco1: with the flag, setup 11.3 ps at SS, hold 2.0 ps at FF
    [INFO RSZ-0046] Found 11 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 13 hold buffers.
    eco1: after hold repair, setup 11.3 ps at SS, hold 13.1 ps at FF

The flag is an SDFHx1 named as synthesis names the patched RTL's register
(``u_registers.release_error_flag$_SDFF_PP0_``). It sits on
``clknet_leaf_9_core_clk_regs``, the register bank leaf of the event
register ``u_registers.release_error_event``, and takes that register's
place in chain 1, which grows from 1,376 to 1,377 flops. The eleven gates
decode the write of RELEASE_ERROR_COUNT and the STATUS read from the
bridge's registers (three AND5, two AND4, two NOR3, a NOR2, an AO31, an
AOI21 and the OR2 at the D pin of ``acknowledge_read_data[1]``). The 13 hold
buffers are BUFx2, on the scan inputs of 11 read-port registers. The
detailed route needed four iterations (158, 25, 15, 0 violations) and 7
minutes.

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (dc46dc1)
     - ECO 1 on it
   * - hold at FF, ``func`` and ``shift`` (sign-off)
     - +2.0 ps, read request slot[65] to slot[5] SI
     - +13.3 ps, bank data register hop in the read port
   * - hold at TT
     - +11.2 ps
     - +21.3 ps
   * - hold at SS
     - +28.7 ps
     - +33.7 ps
   * - setup at SS, ``func`` (sign-off)
     - +11.3 ps, wr_base[4] to bank_write_address[77]
     - +11.3 ps, the same path
   * - cells (final database, taps and fill aside)
     - 78,842
     - 78,867
   * - cells added, removed, resized, moved (sign-off's frozen check)
     -
     - 25, 0, 0, 0
   * - nets rerouted (sign-off's frozen check)
     -
     - 84 (60 unwired by the ECO, the rest ripped up by the router)
   * - power (sign-off, workload activity)
     - 101.88 mW
     - 101.89 mW
   * - port registers from the mean, macro clock lead at SS and FF (own check)
     - 25.9 ps, 42.5 and 27.4 ps
     - 25.9 ps, 42.5 and 27.4 ps

The flag's own paths on the ECO's extraction: its D pin has +595.2 ps of
setup at SS and +40.6 ps of hold at FF, its scan input +16.6 ps of hold, the
event register's scan input (now fed by the flag) +22.7 ps, and the read
data bit's D pin +266.1 ps of setup.

Estimate against extraction
===========================

flow/eco1_report.tcl times the repaired endpoints on the ECO's extraction
(reports/eco1_hold_compare.txt). The extraction reads each of them 0.2 ps
below to 6.6 ps above the repair's estimate, so the repair's margin was not
needed on these nets:

::

    endpoint                                             1.0 estimate extracted   change
    u_read_port.u_request.slot[5]$_DFFE_PP_/SI           2.0     13.1     19.8     +6.6
    u_read_port.u_request.pending[5]$_SDFF_PP0_/SI       2.4     20.8     21.8     +1.0
    u_read_port.u_request.slot[11]$_DFFE_PP_/SI          3.5     14.6     17.9     +3.4
    u_read_port.u_request.read_address[12]$_DFF_P_/SI    6.9     19.8     25.1     +5.3
    ...
    u_read_port.vrd_data[211]$_SDFF_PP0_/SI             11.2     20.5     20.5     -0.0
    extracted minus estimate: -0.2 to 6.6 ps over 11 endpoints

The worst hold after the ECO, +13.3 ps, is on an endpoint that was above
the 12 ps margin before the repair and was left alone.

Sign-off and own checks
=======================

``signoff run signoff/laholm_tess_eco1.toml -j 8 --record`` on the ECO's
database::

    PASS  frozen       9 of 9 items passed, 213 s
    PASS  equiv        6 of 6 items passed, 118 s
    PASS  slack        36 of 36 items passed, 293 s
    PASS  mutants      2 of 2 items passed, 766 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS laholm_tess_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Equivalence with the synthesized patched RTL proves the gate edits. The
mutants run on the patched RTL caught 29 of 30 and 19 of 20, with the 1.0
survivors 5 and 103. None of the 50 lies in the flag's logic, so the new
logic was checked by hand-made mutations instead: a clear that wins over
the set, a flag that the write does not clear and one that the core reset
does not clear each fail ``release_flag``. The own checks on the ECO's
database all passed: the floorplan and scan check, the clock check (SLVT
0.4%, macro lead 42.5 ps at SS and 27.4 ps at FF, port registers 25.9 ps),
the four-state run of the patched RTL, and the scan shift
(``8 chains of 1375/1377/1376/1375/1376/1376/1376/88 flops (9719 in all)
shifted 2882 cycles with no X``).

``signoff run signoff/laholm_tess_eco1.toml --release -j 3`` on the same
database with the checkout at 4dbba23, in its own output folder::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS laholm_tess_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ECO's final DEF has sha256
cb1583f03d94d0569e8aa0c1e6213e489d78218fd5fff876a01dcc56ad548b21.

What failed on the way
======================

* The first session stopped in the hold repair on EST-0104 (inconsistent
  parasitics state). The estimator is now set up again after the flag's
  edits, as the 1.0 rounds do after their clock edits.
* The first sign-off run could not read the final netlist, because each
  gate had the name of its output net (``Cannot add cell
  `\eco1_address_high' because a signal with the same name was already
  created``). The gates are now named ``eco1_gate_*``.
* The bench allows twelve runs and 1.0 has twelve, so ``release_flag`` runs
  after ``registers`` in one run (``+test=registers,release_flag``), each
  test from a reset of both domains.
* A synthesis of the patched RTL regenerated the 1.0 macro views, whose new
  dates made the 1.0 stages out of date, and a 1.0 synthesis started before
  it was stopped. The ECO now has its own views under build/eco/flow.
* The GDS rule compared dates, and the ECO's second route left the earlier
  GDS in place. The rule now follows the final DEF's content.

This is a run on a copied 1.0 database. One uninterrupted ``make signoff``
from a clean checkout, which rebuilds 1.0 and then the ECO, is recorded
separately.
