================================================
Repeatability: mirroring in a session of its own
================================================

Two clean runs of one commit at 8 threads had diverged from the clock-tree
stage on (seventh and eighth runs). The last command of that stage,
``optimize_mirroring``, had mirrored 30,580, 30,581 or 30,582 cells on
placed databases that were identical, while every earlier line of its log
was equal.

Diagnosis
=========

The clock-tree stage of 2ac15ed was run four times on one placed database,
each in a session of its own, with a DEF written after each of its steps:
twice at 4 threads, and twice at 3 threads with address randomization off
(``setarch -R``). The DEFs agree after the tree, after its detailed
placement, after ``repair_design``, after setup and hold repair and after
the final detailed placement. They differ only after ``optimize_mirroring``::

  [INFO DPL-0020] Mirrored 30581 instances      4 threads
  [INFO DPL-0020] Mirrored 30580 instances      4 threads
  [INFO DPL-0020] Mirrored 30581 instances      3 threads, setarch -R
  [INFO DPL-0020] Mirrored 30580 instances      3 threads, setarch -R

and then in the orientation of three cells::

  <     - _088369_ AND2x2_ASAP7_75t_L + PLACED ( 150714 12960 ) N ;
  >     - _088369_ AND2x2_ASAP7_75t_L + PLACED ( 150714 12960 ) FN ;
  <     - hold6526 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 1188 65610 ) S ;
  >     - hold6526 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 1188 65610 ) FS ;
  <     - u_read_port.vrd_valid\[2\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L + PLACED ( 150498 2700 ) FN ;
  >     - u_read_port.vrd_valid\[2\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L + PLACED ( 150498 2700 ) N ;

Address randomization is therefore not the cause. The database saved
just before ``optimize_mirroring`` was then mirrored in three new sessions
at 8 threads, with ``optimize_mirroring`` as the first command after
reading it. All three mirrored 30,581 cells and wrote identical DEFs. So
the command resolves a tie differently from session to session only when
it follows a detailed placement in the same session.

The placement stage had the same pattern. Two clean clones of ac7aaf4
left placed databases that differ only in the orientation of
``_088369_`` and ``vrd_valid[2]``.

Fix
===

``optimize_mirroring`` now runs only as the first command of a session:
at the start of the route stage for the tree and repair cells (ac7aaf4),
and at the start of the clock-tree stage for the placed cells (9217de1).
CI's global route on the placed database mirrors first as well (33ef768),
since without it one GCell of the crossbar band overflowed there.

.. list-table::
   :header-rows: 1

   * - runs at 8 threads
     - placed DEF
     - clock-tree DEF
     - final DEF
   * - four clock-tree sessions of 2ac15ed on one placed database
     - one database
     - two results (30,580 and 30,581 mirrored)
     - not run
   * - two clones of ac7aaf4
     - differ in 2 cells
     - differ
     - one clone stopped
   * - two clones of 9217de1 (one only to the clock tree)
     - equal
     - equal
     - not run
   * - ninth run (ac7aaf4) and tenth run (9217de1)
     - equal
     - equal
     - equal
   * - eleventh run (dc46dc1) against the tenth
     - equal
     - equal
     - equal

The ninth run's placement stage happened to resolve the tie as a new
session does, so it matched the tenth run from there on. The probe
sessions at 4 and 3 threads are not a test of the 8-thread flow, whose
repeatability rests on the clean runs in the table.
