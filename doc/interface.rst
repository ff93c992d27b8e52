======================================
Laholm-TESS interface specification
======================================

Laholm-TESS takes patch records on the patch port, writes their vertices
into a 2,048-slot vertex ring and sends line-strip indices that name those
slots. The primitive engine reads vertices by slot on the read port and frees
them with a release pointer. A tag stream tells the engine which patch owns
which slots. Every data port runs on ``core_clk``. The AHB-Lite slave runs on
``fabric_clk``, which is asynchronous to ``core_clk``, and its registers live
in the core domain.

The module is ``laholm_tess`` with the parameter ``LANES`` (6 to 8). The
hardened block has ``LANES`` = 6, and the ID register reports it. ``LANES``
changes no port width.


Ports
=====

Every output comes straight from a register, except ``scan_out``. Budgets are
the largest input or output delay outside the block against the named clock,
counted from the mean clock arrival at the port registers. The smallest is
0 ps for every port. Each input is driven by a BUFx4 and each output loaded
with 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 11 11 44

   * - Port
     - Width
     - Dir
     - Clock
     - Budget
     - Meaning
   * - ``core_clk``
     - 1
     - in
     -
     -
     - core clock, 889 ps
   * - ``fabric_clk``
     - 1
     - in
     -
     -
     - AHB clock, 2.0 ns, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - 1
     - in
     - none
     -
     - core domain reset, active low, synchronized inside
   * - ``fabric_rst_n``
     - 1
     - in
     - none
     -
     - fabric domain reset, active low, synchronized inside
   * - ``scan_en``
     - 1
     - in
     - (shift)
     - 4.0 ns
     - scan shift enable and test enable of every clock gate, low in
       functional use
   * - ``scan_in``
     - 8
     - in
     - (shift)
     - 4.0 ns
     - chain heads, chains 0 to 6 on ``core_clk``, chain 7 on ``fabric_clk``
   * - ``scan_out``
     - 8
     - out
     - (shift)
     - 4.0 ns
     - chain tails ANDed with ``scan_en``, 0 while ``scan_en`` is low
   * - ``patch_valid``
     - 1
     - in
     - core
     - 355 ps
     - a patch record is offered
   * - ``patch_ready``
     - 1
     - out
     - core
     - 355 ps
     - the block takes a patch in this cycle
   * - ``patch_data``
     - 92
     - in
     - core
     - 355 ps
     - patch record (see Patch record)
   * - ``patch_tag_valid``
     - 1
     - out
     - core
     - 355 ps
     - a tag beat is offered
   * - ``patch_tag_ready``
     - 1
     - in
     - core
     - 355 ps
     - the engine takes the tag beat
   * - ``patch_tag_data``
     - 35
     - out
     - core
     - 355 ps
     - {first_slot[10:0], tag[23:0]}, 0 while ``patch_tag_valid`` is low
   * - ``index_valid``
     - 1
     - out
     - core
     - 355 ps
     - an index beat is offered
   * - ``index_ready``
     - 1
     - in
     - core
     - 355 ps
     - the engine takes the index beat
   * - ``index_count``
     - 4
     - out
     - core
     - 355 ps
     - entries in the beat, 1 to 12, 0 while ``index_valid`` is low
   * - ``index_data``
     - 192
     - out
     - core
     - 355 ps
     - entry ``k`` in bits [16k+15:16k], ``k`` = 0 to 11, unused entries 0
   * - ``vreq_valid``
     - 8
     - in
     - core
     - 400 ps
     - one valid bit per read lane
   * - ``vreq_slot``
     - 88
     - in
     - core
     - 400 ps
     - lane ``k`` slot in bits [11k+10:11k]
   * - ``vreq_ready``
     - 1
     - out
     - core
     - 400 ps
     - the block takes a read request in this cycle
   * - ``vrel_valid``
     - 1
     - in
     - core
     - 400 ps
     - a release is offered (no ready)
   * - ``vrel_ptr``
     - 11
     - in
     - core
     - 400 ps
     - oldest slot still in use by the engine
   * - ``vrd_valid``
     - 8
     - out
     - core
     - 400 ps
     - one bit per lane, data of that lane returns in this cycle
   * - ``vrd_data``
     - 512
     - out
     - core
     - 400 ps
     - lane ``k`` in bits [64k+63:64k] as {v[31:0], u[31:0]}, 0 in lanes whose
       valid bit is low
   * - ``ahb_hsel``
     - 1
     - in
     - fabric
     - 1.0 ns
     - slave select
   * - ``ahb_haddr``
     - 12
     - in
     - fabric
     - 1.0 ns
     - byte address, bits 1:0 ignored
   * - ``ahb_htrans``
     - 2
     - in
     - fabric
     - 1.0 ns
     - transfer type
   * - ``ahb_hwrite``
     - 1
     - in
     - fabric
     - 1.0 ns
     - write when high
   * - ``ahb_hsize``
     - 3
     - in
     - fabric
     - 1.0 ns
     - only 3'b010 (word) is served
   * - ``ahb_hwdata``
     - 32
     - in
     - fabric
     - 1.0 ns
     - write data, in the data phase
   * - ``ahb_hready``
     - 1
     - in
     - fabric
     - 1.0 ns
     - bus ready
   * - ``ahb_hreadyout``
     - 1
     - out
     - fabric
     - 1.0 ns
     - slave ready
   * - ``ahb_hresp``
     - 1
     - out
     - fabric
     - 1.0 ns
     - 0 OKAY, 1 ERROR
   * - ``ahb_hrdata``
     - 32
     - out
     - fabric
     - 1.0 ns
     - read data, 0 except in the cycle that completes a read with OKAY

The reset pins are asynchronous inputs. Each is taken through a two-stage
synchronizer in its own domain. ``fabric_rst_n`` must stay low across at
least four rising edges of ``fabric_clk``, and ``core_rst_n`` across at least
one of ``core_clk``.


Transfers and handshakes
========================

A valid and ready pair transfers in a cycle in which both are high at the
rising edge of ``core_clk`` that ends the cycle. The block samples input data
only in a cycle that transfers, so the sender may change it freely at other
times.

* ``patch_ready`` is registered. It is high only when the queue can take
  every patch that may arrive before ready falls, so a source may send one
  patch in every cycle in which ready is high.
* ``patch_tag_valid`` and ``index_valid`` stay high once raised, with their
  data unchanged, until the beat transfers or a core reset drops it.
* A read request transfers when ``vreq_valid`` is not zero and ``vreq_ready``
  is high. Lanes whose valid bit is low are ignored, with their slot bits.
* The release port and the read data have no ready. Each cycle with
  ``vrel_valid`` high is one release, and the engine must take every cycle of
  ``vrd_valid``.


Patch record
============

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 23:0
     - tag
     - returned unchanged on the tag stream
   * - 55:24
     - density
     - FP32 line-density factor, gives the number of lines ``n``
   * - 87:56
     - detail
     - FP32 line-detail factor, gives the segments per line ``d``
   * - 88
     - mode[0]
     - 0 integer partitioning, 1 power-of-two partitioning
   * - 91:89
     - mode[3:1]
     - reserved, ignored

A patch gives ``n`` lines (``i`` = 0 to ``n`` - 1) of ``d`` + 1 vertices
(``j`` = 0 to ``d``), ``n`` x (``d`` + 1) vertices in all.


Patch intake
============

The intake holds a patch from the cycle after it transfers to the cycle in
which the factor unit takes it. It holds at most 34 patches, 32 in the patch queue and two in
the head and skid registers that feed the factor unit. ``patch_ready`` is
high in cycle ``t`` + 1 exactly when the intake holds at most 32 patches in
cycle ``t``, so the patches that transfer in cycles ``t`` and ``t`` + 1
always fit. Inside the intake, ready is set when at most 30 patches are
queued, the one in the port register included. That is the rule above,
because the head and skid registers take the next patch from the queue
whenever one of them is free, also while the factor unit is stalled. A core
reset empties the intake, and ``patch_ready`` stays low until the reset has
ended (see Resets).

The factor unit holds three patches. When they and the tag FIFO are full,
the factor unit takes a patch from the intake in the cycle after each tag
beat transfers. With ``patch_tag_ready`` held low and a patch offered in
every cycle to an idle block, the port behaves as follows.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Event
     - ``patch_ready``
   * - patches offered from the first cycle
     - high for 41 transfers in consecutive cycles, which fill the tag FIFO,
       the factor unit and the intake, then low
   * - one tag beat transfers
     - stays low, with 33 patches held in the intake
   * - a second tag beat transfers in cycle ``c``
     - high in cycles ``c`` + 3 and ``c`` + 4, so two more patches transfer,
       and low from ``c`` + 5

A gap in the last cycle in which ``patch_ready`` is high ends the run at 40,
because 33 patches then stay in the intake.


Factor rules
============

The factor unit converts each factor when it takes the patch from the
intake, using MODE and CLAMP as they stand then. The same rules give ``d``
from detail and ``n`` from density.

Partitioning comes from MODE.PARTITION or from the record.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - MODE.PARTITION
     - Partitioning of a patch
   * - 0
     - the record's mode[0] decides (reset value)
   * - 1
     - integer for every patch
   * - 2
     - power-of-two for every patch
   * - 3
     - as 0

The clamp limits are taken from CLAMP as follows:

* ``lo`` is CLAMP.MIN limited to 1 to 64 (0 gives 1, 65 to 127 give 64).
* ``hi`` is CLAMP.MAX limited the same way, and if ``lo`` > ``hi`` then
  ``hi`` = ``lo``.

The register reads back the value written, and the limits apply where the
factor unit uses it.

A factor ``x`` (FP32 sign, 8-bit exponent, 23-bit fraction) gives the
integer ``f`` as follows:

1. If ``x`` is a NaN of either sign, or ``x`` <= 0, then ``f`` = ``lo``. This
   covers +0, -0, every negative number, -infinity and negative denormals.
2. Otherwise, if ``x`` >= ``hi`` (including +infinity), then ``f`` = ``hi``.
3. Otherwise ``f`` = max(ceil(``x``), ``lo``). A positive denormal has
   ceil 1.
4. With power-of-two partitioning, ``f`` is then raised to the smallest power
   of two at or above it, and if that exceeds ``hi``, ``f`` = ``hi``. The
   clamp is applied last, so a MAX that is not a power of two can give a
   factor that is not a power of two.

.. list-table::
   :header-rows: 1
   :widths: 16 20 18 14 16

   * - ``x`` (hex)
     - Value
     - MIN, MAX
     - Integer
     - Power of two
   * - 3F800000
     - 1.0
     - 1, 64
     - 1
     - 1
   * - 3F800001
     - just above 1.0
     - 1, 64
     - 2
     - 2
   * - 40A00000
     - 5.0
     - 1, 64
     - 5
     - 8
   * - 40800001
     - just above 4.0
     - 1, 64
     - 5
     - 8
   * - 3E99999A
     - 0.3
     - 1, 64
     - 1
     - 1
   * - 00000001
     - smallest denormal
     - 3, 64
     - 3
     - 4
   * - 80000000
     - -0
     - 3, 64
     - 3
     - 4
   * - C0400000
     - -3.0
     - 1, 64
     - 1
     - 1
   * - 7FC00000, FFC00000
     - NaN
     - 1, 64
     - 1
     - 1
   * - FF800000
     - -infinity
     - 1, 64
     - 1
     - 1
   * - 7F800000
     - +infinity
     - 1, 48
     - 48
     - 48
   * - 42810000
     - 64.5
     - 1, 64
     - 64
     - 64
   * - 42200000
     - 40.0
     - 1, 48
     - 40
     - 48
   * - 40000000
     - 2.0
     - 10, 5
     - 10
     - 10


Vertex values
=============

Each lane computes ``u`` and ``v`` bit-exactly in FP32 from the reciprocal
ROM, ``rcp(k)`` = RN(1/k) rounded to nearest even, for ``k`` = 1 to 64.

* ``u`` = RNE(``j`` x ``rcp(d)``), except that ``u`` = 1.0 (0x3F800000)
  when ``j`` = ``d``. ``j`` = 0 gives +0.0 (0x00000000).
* ``v`` = RNE(``i`` x ``rcp(n)``). ``i`` = 0 gives +0.0, and ``i`` < ``n``
  always.

The product of a 7-bit integer and a 24-bit significand is exact, so each
value has a single rounding. Note that this is not the correctly rounded
``j/d``, and 460 of the pairs with 0 < ``j`` < ``d`` differ from it in the
last bit. For ``d`` = 41, 47, 55 and 61 the product at ``j`` = ``d`` is
0x3F7FFFFF, which is why the lane selects 1.0 there. For example
RN(1/41) = 0x3CC7CE0C, and 41 x 0x3CC7CE0C rounds to 0x3F7FFFFF.

The vertex word, in the ring and on ``vrd_data``, is {v, u} with ``u`` in
bits 31:0.


Vertex order and slots
======================

Vertices are produced in API primitive order: patches in arrival order, lines
by increasing ``i``, and vertices by increasing ``j`` from 0 to ``d``. Slots
are allocated in that order, consecutively modulo 2,048, starting at 0 after
a core reset. Vertex slot ``s`` lies in bank ``s[3:0]`` at word ``s[10:4]``.

Patch ``p`` starts at ``first_slot(p)`` = ``first_slot(p-1)`` +
``n(p-1)`` x (``d(p-1)`` + 1) modulo 2,048, with ``first_slot`` = 0 for
the first patch after a core reset. The vertex (``i``, ``j``) of patch ``p``
lies in slot (``first_slot(p)`` + ``i`` x (``d`` + 1) + ``j``) modulo
2,048.

The slot sequence, the vertex values and the index stream depend only on the
patch sequence and on MODE and CLAMP. ``LANES`` and the batch boundaries
affect only the timing.


Tag stream
==========

For each patch, in arrival order, the block sends one beat with
{first_slot, tag} on ``patch_tag_data`` (first_slot in bits 34:24). The beat
is formed when the patch leaves the factor unit and waits in a 4-entry FIFO.
When the FIFO is full the factor unit stalls, and the stall reaches
``patch_ready``. A tag beat may appear before the vertices of its patch are
written. The order between a patch's tag beat and its index entries is free.


Index stream
============

Every line is one strip. Its entries are the slot numbers of its vertices in
order, zero-extended to 16 bits, followed by 0xFFFF. A patch gives
``n`` x (``d`` + 2) entries.

Entries leave in order. A beat carries ``index_count`` entries (1 to 12) in
entries 0 to ``index_count`` - 1 of ``index_data``, and the other entries
read 0. A beat holds the lesser of 12 and the number of entries available
when it is formed. A beat is formed when it is read from the ring, up to two
beats ahead of the one on the port. An entry becomes available no earlier
than 2 cycles after its vertex is written into the vertex ring, so an engine
that reads only slots whose index it has received always reads the new
vertex.

The index ring holds 2,048 entries. The block never issues a batch whose
entries would not fit, so ``index_ready`` may stay low for as long as the
engine needs, and the block then stops.


Read port
=========

A request that transfers in cycle ``n`` and meets no bank conflict returns
every valid lane's data in cycle ``n + 5``, five rising edges later, with
``vrd_valid`` high in the same lane positions. This is the read latency, 5
cycles, from every bank.

Two valid lanes are in conflict when they name the same bank (``slot[3:0]``)
at different words. A request is served in passes, one a cycle. In each
pass, for each bank, the lowest pending lane on that bank is served together
with every pending lane that names the same slot. A request that does not
wait behind an earlier one has its first pass in the cycle in which it
transfers, and every lane returns its data 5 cycles after its own pass. A
request whose busiest bank holds ``k`` different slots takes ``k`` passes in
consecutive cycles, and its lanes return over ``k`` consecutive cycles.

Requests are served in order. No lane of a later request is served before
every lane of the earlier one, and the first pass of a waiting request comes
in the cycle after the last pass of the one before it. ``vreq_ready`` is high
in a cycle exactly when fewer than two requests that transferred before that
cycle have their first pass in that cycle or later, and no transferred request
is lost.

CONFLICT_COUNT counts the cycles in which the request stage holds a partly
served request, which is ``k`` - 1 for a request of ``k`` passes.


Release
=======

``vrel_ptr`` names the oldest slot that the engine still uses. The block keeps
``alloc_ptr`` (the slot after the last issued vertex) and ``rel_ptr``. The
occupancy is (``alloc_ptr`` - ``rel_ptr``) modulo 2,048.

A release is taken when (``vrel_ptr`` - ``rel_ptr``) mod 2,048 <=
(``alloc_ptr`` - ``rel_ptr``) mod 2,048, and then ``rel_ptr`` =
``vrel_ptr``. A release equal to ``rel_ptr`` is taken and changes nothing.
Any other release is dropped and RELEASE_ERROR_COUNT counts it. Releases are
applied in order, each against the ``rel_ptr`` left by the one before. A
taken release shows in OCCUPANCY and in the issue test ``t_rel`` cycles after
it transfers (see Latencies).

Release 1.1 adds STATUS.RELEASE_ERROR, a sticky flag beside the count. Every
release that RELEASE_ERROR_COUNT counts also sets the flag, in the cycle in
which the count takes it. A core reset and any write of RELEASE_ERROR_COUNT
clear the flag. When a counted drop and that write reach the register bank
in the same cycle, the set takes precedence for the flag and the clear for
the count, so the flag reads 1 and the count 0 afterwards. The flag never
returns to 0 on its own, whereas the count wraps. Software that polls STATUS
for IDLE therefore sees a broken release rule without reading the count.

The engine must keep these rules:

* A slot may be released only after its read data has returned on
  ``vrd_valid``. Acceptance of the request is not enough, because a request
  held by a bank conflict reads the slot later, and a batch can overwrite a
  released slot before that.
* The engine reads only slots whose index it has received and has not yet
  released.


Issue control and WATERMARK
===========================

A batch issues only when both of these hold:

* occupancy + ``LANES`` <= max(WATERMARK, 2 x ``LANES``), where the
  occupancy counts every slot of every issued batch,
* the index ring has room for every entry of the batch, counting the entries
  still on their way from the scan to the ring.

WATERMARK is 11 bits, so the effective watermark lies between 2 x ``LANES``
(12 at 6 lanes) and 2,047. At most 2,047 slots are live, and the pointers
never alias.

The lower limit is 2 x ``LANES`` because an engine that keeps the last vertex
of an unfinished strip releases only up to that vertex. After a full batch
of a long line the occupancy stays at 1 or more, and with a watermark of
``LANES`` the next batch would never fit while the engine waits for it.


AHB-Lite slave
==============

An address phase is sampled at a rising edge of ``fabric_clk`` when
``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high (NONSEQ or SEQ).
Each sampled transfer is served on its own.

* IDLE and BUSY transfers get a zero-wait OKAY.
* A transfer with ``ahb_hsize`` other than 3'b010 gets an ERROR response
  and has no effect. ERROR takes two cycles, ``ahb_hresp`` high with
  ``ahb_hreadyout`` low, then ``ahb_hresp`` high with ``ahb_hreadyout``
  high.
* A word transfer crosses to ``core_clk`` through a four-phase request and
  acknowledge bridge. ``ahb_hreadyout`` is low from the data phase's first
  cycle until the access completes, at most ``t_ahb`` cycles (see
  Latencies). Software must not depend on the number of wait states.
* ``ahb_hrdata`` is 0 except in the cycle that completes a read with OKAY.

Registers are 32 bits at word offsets of ``ahb_haddr[11:0]``. An unmapped
offset reads 0, ignores writes and answers OKAY. A write to a read-only
register is ignored and answers OKAY. A write to a counter (RW0) clears it to
0 whatever the data. Counters are 32 bits and wrap.

.. list-table::
   :header-rows: 1
   :widths: 9 20 8 14 49

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x7E5501, ``LANES``
     - [31:8] 0x7E5501, [7:0] ``LANES`` (0x7E550106 at 6 lanes)
   * - 0x004
     - MODE
     - RW
     - 0
     - [1:0] PARTITION (see Factor rules)
   * - 0x008
     - CLAMP
     - RW
     - 0x00004001
     - [6:0] MIN, [14:8] MAX
   * - 0x00C
     - WATERMARK
     - RW
     - 0x000007FF
     - [10:0] watermark, higher bits ignored on write
   * - 0x010
     - STATUS
     - RO, bit 2 W1C
     - 0x00000101
     - [0] IDLE: patch queue, factor unit, scan window and lanes empty,
       [1] RELEASE_ERROR: a release was dropped (new in release 1.1, see
       Release), [2] CONFIG_ERROR: MODE or CLAMP was written while IDLE was
       clear (new in release 1.3, see Configuration error), [15:8]
       REVISION: 1 (new in release 1.3)
   * - 0x014
     - OCCUPANCY
     - RO
     - 0
     - [11:0] vertex ring occupancy (0 to 2,047), [27:16] index ring entries
       written and not yet sent (0 to 2,048)
   * - 0x020
     - PATCH_COUNT
     - RW0
     - 0
     - patches transferred on the patch port
   * - 0x024
     - VERTEX_COUNT
     - RW0
     - 0
     - vertices written into the vertex ring
   * - 0x028
     - INDEX_COUNT
     - RW0
     - 0
     - entries sent on the index port, restarts included
   * - 0x02C
     - READ_COUNT
     - RW0
     - 0
     - lanes returned on ``vrd_valid``
   * - 0x030
     - CONFLICT_COUNT
     - RW0
     - 0
     - cycles in which a partly served read request is held
   * - 0x034
     - RELEASE_ERROR_COUNT
     - RW0
     - 0
     - releases dropped

Bits not listed read 0. MODE and CLAMP may be changed only while
STATUS.IDLE is set. WATERMARK may be changed at any time.

In releases 1.0 to 1.2 STATUS resets to 1 and bits 15:2 read 0, so REVISION
reads 0 there. ID is 0x7E550106 in every release, so releases 1.0, 1.1 and
1.2 cannot be told apart by a register.

Configuration error
-------------------

Release 1.3 adds STATUS.CONFIG_ERROR, a sticky flag that reports a break of
the rule above.

* The flag is set in the cycle in which a write of MODE or CLAMP takes effect
  in the core register bank while the IDLE level that STATUS returns in that
  cycle is 0. The write itself takes effect as before.
* Writes of any other offset never set it, ID, WATERMARK, STATUS,
  OCCUPANCY, the counters and unmapped offsets included, whether the block
  is idle or not.
* A write that the bridge drops, because a fabric reset aborted it before it
  took effect, sets nothing. An aborted write that did take effect sets the
  flag as any other write does. So after a fabric reset during a MODE or
  CLAMP write while busy, the flag is 1 exactly when the register holds the
  written value (for a value that differs from the old one).
* A write of STATUS with bit 2 high clears the flag (write one to clear). A
  write of STATUS with bit 2 low leaves it as it is. Writes never change
  STATUS bits 0, 1 and 15:8.
* A core reset clears the flag. A fabric reset alone leaves it as it is.
* A set and a clear never fall in one cycle, because each comes from a
  register write of its own.

IDLE is registered in the register bank, and the cycle in which a write
lands is not visible at the pins. The flag is therefore defined only for a
write whose access, from its address phase to its completing cycle, lies
inside a stretch in which STATUS.IDLE stays at one level, with at least 10
``core_clk`` cycles of that level on either side. A write near a change of
IDLE may set the flag or not (order free).


Resets
======

Each reset pin passes a two-stage synchronizer in its own domain and then a
pipelined fan-out. While a domain is in reset its ports accept nothing, and
they stay so until every register behind them has left reset. In the core
domain that means ``patch_ready`` and ``vreq_ready`` low, and
``index_valid``, ``vrd_valid`` and ``patch_tag_valid`` low.

A core reset alone does the following:

* It empties the patch queue, the tag FIFO, the scan window, the lanes, the
  vertex ring and the index ring. Patches, reads and indices in flight are
  discarded.
* It sets ``alloc_ptr``, ``rel_ptr`` and the index ring pointers to 0, so the
  next vertex goes to slot 0 and its index is 0.
* It returns every register and counter to its reset value.
* Releases during the reset are ignored and not counted.
* An engine that is not reset with the core keeps sending releases for the
  slots it held. The first of them after the reset is dropped, counted and
  sets STATUS.RELEASE_ERROR, because the reset emptied the ring. Software
  clears the flag with a write of RELEASE_ERROR_COUNT once both sides are out
  of reset.
* The AHB side answers ERROR to every access while it sees the core reset.

A fabric reset alone aborts the AHB access in flight. The core side
completes or drops that access, and either is allowed. The core registers
keep their values, STATUS.RELEASE_ERROR, STATUS.CONFIG_ERROR and
RELEASE_ERROR_COUNT included, and traffic on the data ports goes on
undisturbed.

Either reset clears both halves of the AHB bridge. Each reset is
synchronized into the other domain and stretched there to at least four
``fabric_clk`` cycles, so request and acknowledge are low on both sides
before either half leaves reset.

While ``fabric_rst_n`` is low the master must drive IDLE, as AHB requires,
and the slave drives ``ahb_hreadyout`` high and ``ahb_hresp`` low. After
``fabric_rst_n`` rises, the slave's internal reset lasts ``t_fab_out`` more
cycles. An address phase sampled in that window is captured by a register
that the internal reset does not clear. ``ahb_hreadyout`` stays low in its
data phase until the internal reset ends, and then the transfer gets an ERROR
response and has no effect.


Latencies
=========

Cycle counts are the largest, counted from the first rising edge of the
named clock that samples the new level of the pin.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Symbol
     - Quantity
     - Cycles
   * -
     - read request transfer in cycle ``n`` to data in cycle ``n + 5``, no
       conflict
     - 5 ``core_clk``
   * -
     - vertex written to its index available
     - at least 2 ``core_clk``
   * - ``t_rel``
     - release transfer to OCCUPANCY and issue test
     - 3 ``core_clk``
   * - ``t_core_in``
     - ``core_rst_n`` low to the core ports accepting nothing
     - 5 ``core_clk``
   * - ``t_core_out``
     - ``core_rst_n`` high to the first cycle in which the core ports may
       accept
     - 5 ``core_clk``
   * - ``t_err_in``
     - ``core_rst_n`` low to the first address phase that always ends in
       ERROR (address phases up to 3 cycles earlier may end either way)
     - 1 ``fabric_clk``
   * - ``t_err_out``
     - ``core_rst_n`` high to the end of the ERROR window (at least 3)
     - 8 ``fabric_clk`` at 889 ps and 2.0 ns, 12 when the core reset begins
       within the ERROR window of the one before
   * - ``t_fab_in``
     - ``fabric_rst_n`` low to ``ahb_hreadyout`` high and ``ahb_hresp`` low
       while the reset lasts
     - 6 ``fabric_clk``
   * - ``t_fab_out``
     - ``fabric_rst_n`` high to the end of the slave's internal reset
     - 4 ``fabric_clk`` (an address phase up to 8 cycles after the rise
       can still end in ERROR, but a cycle with no transfer never does)
   * - ``t_ahb``
     - address phase of a word access to its completing cycle
     - 9 ``fabric_clk``


Where requests meet
===================

Every case in which two requests can meet on one address or resource is
listed here with its outcome.

Read requests
-------------

* Two lanes of one request on one bank at different words are served in
  separate passes, lowest lane first (see Read port).
* Two or more lanes of one request that name the same slot are served in one
  pass and each returns the same data in its own lane.
* The same slot in two requests is read once for each request, in order.
* A slot is never read in the cycle it is written if the engine keeps its
  rules, because its index leaves at least 2 cycles after the write. A read of
  a slot whose index has not yet left returns unspecified data, and if the
  macro read meets the write of that word the simulation model returns X and
  the wrapper's assertion reports it.
* A read of a slot that is not live (not yet issued, or released) returns
  unspecified data with ``vrd_valid`` high. The state of the block does not
  change. In simulation an assertion reports a pending read of a slot outside
  the live slots.

Rings and release
-----------------

* When the index ring reader needs a word that the writer writes in the same
  cycle, it does not read it, and the entries of that word leave one cycle
  later. Order and values are unchanged.
* A release outside the live slots is dropped and counted, whatever its
  value. A release other than 0 in the first cycle after a core reset ends
  (``t_core_out``) is such a release.
* A release in the cycle in which a batch issues is checked against
  ``alloc_ptr`` either before or after that batch (order free). Only an
  engine that breaks the rules above can name a slot of that batch.
* A release of a slot with a read still pending breaks the first engine rule.
  The slot can be overwritten before the read is served, and the returned
  data is then unspecified.

Registers
---------

* WATERMARK below 2 x ``LANES`` acts as 2 x ``LANES``. Bits above 10 are
  dropped on write, so 2,048 writes 0 (effective 2 x ``LANES``) and
  0xFFFFFFFF writes 2,047.
* CLAMP fields of 0 act as 1 and fields above 64 act as 64. MIN above MAX
  gives the limited MIN as the factor for every input.
* A write of WATERMARK while batches issue applies from a later batch. A
  batch tested in the cycles around the write may use either value, and
  either is safe.
* A write of MODE or CLAMP while STATUS.IDLE is clear applies from the next
  patch that the factor unit takes. A patch that it takes in the cycle of
  the write may use either value (order free). Software must write them only
  while STATUS.IDLE is set. From release 1.3 such a write sets
  STATUS.CONFIG_ERROR (see Configuration error).
* A counter cleared in a cycle in which it also counts ends at 0 or at the
  count of that cycle (order free). A read returns the value of some cycle
  during the access and counts every event at the ports up to the access's
  address phase.
* A release dropped in the cycle in which a write of RELEASE_ERROR_COUNT
  clears it leaves STATUS.RELEASE_ERROR set and the count at 0. A drop
  earlier than that cycle is cleared with the count, and a later one sets
  the flag and counts 1.

AHB and resets
--------------

* An access while ``core_rst_n`` is low, or within the ERROR window after it
  rises, gets ERROR and has no effect.
* An access whose data phase is in progress when the core reset reaches the
  AHB side ends with ERROR. A write in it may or may not have landed, and
  the core reset then returns the registers to their reset values.
* An access in flight when ``fabric_rst_n`` falls is aborted. The core side
  completes or drops it (either is allowed), so a write in it may or may not
  land.
* An address phase sampled within ``t_fab_out`` cycles after ``fabric_rst_n``
  rises waits with ``ahb_hreadyout`` low and then gets ERROR. The bus stalls
  behind it, so no later access is lost.
* A patch or read request that transfers before the core reset reaches its
  port is discarded with the rest of the core state.
