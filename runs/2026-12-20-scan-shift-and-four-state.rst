================================================
Scan shift and four-state runs of commit 4b64990
================================================

scripts/scan_shift.py writes the netlist of the placed database, models the
cells from the SS LVT Liberty functions, traces every chain back from its
``scan_out`` to its ``scan_in``, and shifts 1,412 bits of alternating, walking
one and pseudo-random patterns through all eight chains at once with
``scan_en`` high. Each chain must return its input after exactly its traced
length, with the traced inversion parity and no unknown bit.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - length
     - parity
   * - 0 to 6
     - ``core_clk``
     - 1,348 each
     - even
   * - 7
     - ``fabric_clk``
     - 89
     - odd

The lengths add up to all 9,525 scan flops, and the run passed on two placed
databases. A netlist copy with one link cut (chain 3) and one with a scan
flop's SE tied low (chain 5) each failed on its chain only.

scripts/four_state.sh runs the RTL in Icarus with four-state values and fails
when a control output is X or Z after both resets have been released. It
fails on the RTL as committed:

* Icarus 13.0 does not elaborate ``rtl/``. It stops on variable indexes into
  two-dimensional packed arrays in ``tess_write_xbar``, ``tess_read_request``
  and ``tess_index_ring`` (an internal error on the last), and on an enum
  ``?:`` without a cast in ``tess_ahb_slave`` and ``tess_reg_bridge``.
* On an equivalent copy that Icarus reads (made outside the repository for
  the diagnosis), ``ahb_hreadyout`` is X at the first five fabric samples
  after ``fabric_rst_n`` rises. ``early_access`` and ``early_age`` in
  ``tess_ahb_slave`` have no reset, so the power-up flag never clears in a
  four-state simulation. Two-state simulation and silicon clear it within 8
  cycles.

A copy of that equivalent RTL with the flag given a start value passed, and
the same copy with the reset of ``skid_count`` in ``tess_read_request``
removed failed (``vreq_ready`` X). Both misses stand in signoff/pending under
``four-state``.

Not covered: a swap of two flops within one chain, which a shift cannot see,
and hold on the shift paths, since the simulation has no delays.
