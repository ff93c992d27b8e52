========================================
Crossbar band congestion at global route
========================================

The first global route of the placed database (run 5 of the placed-timing
record) reported 112 overflow in 99 GCells, 61 of them in the crossbar band
between the port band and the bank row, mostly horizontal on M2, M4 and M6
at x 118 to 157 um, under the centre of the read group.

Diagnosis. The placement picture showed the crossbar piled up under the
vreq and vrel pins and the read-data registers outside the 7 um channels.
With fences alone the overflow stayed, and in run B 108 of 110 overflowing
GCells lay at x 150 to 180 um from the south edge up into the bank row. The
router gives 22 horizontal tracks per 0.57 um GCell on M2/M4/M6 after the
0.25 layer adjustment (about 39 a micron). About 1,300 nets crossed
x = 168 um, against the 750 that the crossbar needs there (512 bank-data
nets, 128 select lines and the bank address broadcast). Synthesis had
buffered the 128 select lines, each of which reaches all 64 columns, with
about 900 buffers shared between columns, and the placer pulled them to the
select registers at the centre, so every branch ran back out across the band.

Fix. flow/regions.tcl fences each bank pair's read-data registers into its
channel and each crossbar column above its eight pins during global
placement, and removes the 910 shared buffers first, so that repair rebuilds
the select trees along the band. The fences are dropped after global
placement. The bank row moved from 32 to 36 um above the core's south edge,
which makes the band 26 um deep: about 750 crossing nets fill three quarters
of it, leaving a quarter for the columns' own wiring.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - band, um
     - overflow
     - GCells all / band
     - WNS, ps
     - TNS, ps
   * - before
     - none
     - 22
     - 112
     - 99 / 61
     - -36.5
     - -95.7
   * - A
     - fences
     - 22
     - 340
     - 282 / 159
     - -54.2
     - -107.3
   * - B
     - fences
     - 26
     - 119
     - 110 / 49
     - -35.4
     - -128.0
   * - C
     - fences, every synthesis buffer removed
     - 26
     - 0
     - 0 / 0
     - -70.9
     - -13,152
   * - D
     - as C
     - 30
     - 0
     - 0 / 0
     - -84.6
     - -38,452
   * - E (kept)
     - fences, shared select buffers removed
     - 26
     - 0
     - 0 / 0
     - -10.9
     - -30.8
   * - F
     - as E
     - 22
     - 0
     - 0 / 0
     - -40.0
     - -170.0

Runs C and D cleared the congestion but lost the sized buffer trees that
synthesis had built for other nets (the skid load enable among them), and
``repair_timing -repair_tns 0`` mends only the worst path. Run F shows that
22 um also routes once the shared buffers are gone, with 30 ps less slack.

After detailed placement in run E, 984 of the 1,024 read-data registers lie
in their channel and the other 40 within 1.6 um of its mouth, and every
``vrd_data`` output register lies within 0.7 um of its pin. The worst
endpoints are the index bank ``wen_in`` (-10.9 ps) and
``u_ring_ctrl.alloc_ptr[9]`` (-8.5 ps). Wirelength is 849,532 um.

Not checked in these runs: detailed routing, and the clock and scan enable
nets, which global route skips before the tree is built.
