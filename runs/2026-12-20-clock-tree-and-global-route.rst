======================================
Clock tree and global route timing
======================================

The first clock tree (flow/cts.tcl) on placement run E met setup at SS
(+5.4 ps) and hold at FF (+7.6 ps) against placement parasitics. The global
route of that database then read the crossbar paths 137.5 ps short at SS:

::

  setup_wns_ss_ps -137.5
  setup_tns_ss_ps -23221.3
  hold_wns_ff_ps -28.2
  u_read_port.vrd_data[5]$_DFF_P_/D   1207.65  1345.17  -137.52 (VIOLATED)

Diagnosis. The read-data registers sat in the bank pairs' channels, so the
``n+4`` cycle carried the wire across the crossbar band as well as the 16:1
select, while the ``n+3`` cycle held only the 218 ps access and a few
microns. After the tree the output registers at the port band are clocked at
the mean arrival and the read-data registers in the bank row no earlier, so
no skew helped the long cycle.

Fix. flow/regions.tcl now fences the register behind bit k of every bank
into crossbar column k, so the wire moves into the ``n+3`` cycle. No register
was added and the read latency stays 4 cycles. In the same run the index
ring's write stage was fenced below the index banks (its write enable had
crossed the die through 17 buffers, -64.1 ps in one placement), and
placement repairs every violating endpoint instead of the worst one only.

.. list-table::
   :header-rows: 1

   * - figure
     - read-data registers in channels (run E)
     - in their columns
   * - placed WNS / TNS at SS, ps
     - -10.9 / -30.8
     - -10.2 / -215.9
   * - global-route overflow, all / band
     - 0 / 0
     - 0 / 0
   * - after the tree: setup SS / hold FF, ps (placement parasitics)
     - +5.4 / +7.6
     - +5.6 / +8.6
   * - after the tree: setup WNS / TNS at global route, ps
     - -137.5 / -23,221
     - -94.6 / -14,520
   * - hold at FF at global route, ps
     - -28.2
     - -35.2
   * - macro clock lead SS / FF, ps
     - 45.3 / 31.4
     - 50.9 / 34.3
   * - port registers beyond 30 ps of the mean
     - 0 of 1,345 (worst 18.5)
     - 123 of 1,345 (worst 34.1)
   * - cells after the tree and repair
     - 68,108
     - 66,991

The worst paths at global route are now the write crossbar's bank data
registers (-94.6 ps), the read address broadcast to bank 4 (-82.8 ps) and
the output registers of vrd_data (-82.2 ps). The route stage therefore
repairs setup and hold again on global-route parasitics before it checks the
figure. The port-register spread of the second tree misses the 30 ps bar on
123 registers and is open.

The route stage's repair on global-route parasitics then brought setup to
-31.7 ps (TNS -466.2 ps) and hold at FF to -3.5 ps with 905 hold buffers,
still without overflow, so detailed routing started. It stopped in its first
iteration:

::

  [ERROR DRT-0255] Maze Route cannot find path of net
    u_patch_intake.u_queue_high.read_data\[0\] in worker of routeBox
    ( 71820 103740 ) ( 75810 107730 ).
  Failed to find a path between pin u_patch_intake.u_queue_high.u_macro/wclk

Diagnosis. Every failing pin belonged to the two patch-queue macros. The
32x46 register file has a signal pin on every M4 track of its west edge
(0.096 um apart, against 0.144 um on the 128x64), and the pair was placed MY
then R0, so two such edges faced one 7 um channel. The vertex and index
pairs, whose pins stand on every other track, gave no error.

Fix. flow/macros.tcl places both queues R0, each with its own 7 um gap to
the west, so no two queue pin edges face each other.

The second attempt (commit 4b64990) placed, built the tree (setup +5.1 ps,
hold +7.4 ps, every port register within 30 ps of the mean) and repaired at
global route to -39.1 ps setup (TNS -662.5 ps) and -8.5 ps hold, with no
overflow. Detailed routing stopped again with DRT-0255, now on three nets of
``u_queue_high`` only (a read-data bit, a write-data bit and the macro clock
net of its pair), in the 7 um gap west of it. The gap still holds standard
cells, and we expect their rails and pins to take the tracks that pins on
every M4 track need for their vias, but this is not verified. A third
attempt put a hard placement blockage over each gap (commit bb75c73); global
placement then diverged in two runs:

::

  [ERROR GPL-0305] RePlAce diverged during gradient descent calculation,
    resulting in an invalid step length (Inf or NaN).

The blockages were taken out again. Wider gaps, or a soft blockage applied
only for detailed placement, are the next ideas and have not been run.

Not checked: the shift mode, and any figure after detailed route.
