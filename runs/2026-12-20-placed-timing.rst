===============================================
Placed timing at SS while the RTL was pipelined
===============================================

Each run took the RTL through synthesis, the floorplan stages, scan flop
replacement and global and detailed placement (flow/place.tcl), then timed
it at SS with the ``func`` SDC, ideal clocks and placement parasitics. The
runs used working trees between commits 379b74c and bbd1b29, so only the
last row belongs to a commit.

.. list-table::
   :header-rows: 1

   * - run
     - RTL change before it
     - WNS, ps
     - TNS, ps
     - worst path
   * - 1
     - first full RTL (8 lanes)
     - -406.6
     - -110,556
     - ``g_lane[*].u_param_lane`` product registers
   * - 2
     - segmented scan rebuilt on thermometer codes
     - -325.4
     - -57,782
     - lane ``v_product``, index ring ``read_pointer``, 32-bit counters
   * - 3
     - lanes in three stages (carry-save, split add, select)
     - -50.3
     - -168.8
     - ``u_ring_ctrl`` and index ring pointers
   * - 4
     - index ring pointer updates precomputed, counters carry through a
       register
     - -17.7
     - -38.9
     - ``u_ring_ctrl.rel_ptr[0]`` to ``vertex_room``
   * - 5
     - 6 lanes, scan and ring control retimed
     - -36.5
     - -95.7
     - ``u_index_ring.write_offset`` to the index bank ``wen_in``

The first run showed the cause plainly: a 7 x 24 multiply, its carry-propagate
add and the normalize shift sat in one stage of every lane, about 1.2 ns at
SS. The lane now reduces its partial products in carry-save form in the first
stage, adds the two halves of the sum with a registered carry in the second,
and only selects the alignment and rounding in the third, with no incrementer
after the add. The window recurrence of the segmented scan was about 940 ps
and now works on thermometer codes of the head patch's remaining count.

Run 5 is within the placed-timing target of -45 ps. The crossbar-band record
of the same day moves the figure to -10.9 ps with the shared select buffers
removed. Not checked in these runs: hold, the fast corner, and the ``shift``
mode, all of which wait for the clock tree.
