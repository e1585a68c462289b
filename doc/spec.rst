.. ----------------------------------------------------------------------------
.. spec.rst
.. Quandary-BVT block specification
.. ----------------------------------------------------------------------------

==============================
Quandary-BVT Specification
==============================

1 Design
========

Quandary-BVT is the background vector tracker of a 1080p frame-rate
converter. It is built on IHP SG13G2 and runs at 135 MHz. A field is a grid
of up to 120 by 68 blocks of 16x16 pixels. For every block the motion
estimator sends a foreground vector, a background candidate and the match
error of each. The update unit decides the block's background, the
propagation unit projects that background into the next field, and the lookup
unit serves blended background vectors to the interpolator. The propagated
candidates of the previous field are read back from the memory fabric, and
those of the next field are written to it.

The block is one flat level named ``bvt`` with two asynchronous clocks,
``clk_core`` (135 MHz) and ``clk_fab`` (133.3 MHz). The ports and their
protocols are given in the interface specification, which is part of this
document.

1.1 Entry format
----------------

Every stored or transferred vector is a 32-bit entry, laid out as follows.

====== ======= ==============================================
Field  Bits    Meaning
====== ======= ==============================================
vx     [31:21] horizontal motion, signed quarter-pel
vy     [20:10] vertical motion, signed quarter-pel
error  [9:3]   match error, 127 means empty
age    [2:0]   fields since the background was confirmed
====== ======= ==============================================

A real error is at most 126. Every empty entry that the block writes is the
canonical empty word ``32'h0000_03F8`` (vector 0, error 127, age 0). A word
with error 127 and age 7 is never an entry; it marks a frame header on the
fabric streams (section 6.4).

1.2 Sizing parameter
--------------------

The parameter ``CANDIDATES`` is the number of candidates kept for each
block. It may be 1 or 2 and is 2 in the delivered design. The design holds
``6 + 4 x CANDIDATES`` macros, 14 at the delivered value. The choice is
recorded in section 11.

The planned size of the block is about 24,000 cells and 14 macros at
synthesis, the measured count at CANDIDATES = 2 (section 11). The earlier
estimate of 30,000 instances lay above the top of the parameter's range. The
clock tree, hold repair and fill add to the count, so the placed instance
count of the final layout is given with each run. The sign-off ceiling of
60,000 cells is twice the plan, because synthesis settings alone move the
count by about half.

2 Block operation
=================

2.1 Data flow
-------------

The units are listed below in the order of the data flow. Each is one module
in one file.

=============== ================================================================= ============
Unit            Function                                                          Region
=============== ================================================================= ============
ingress         estimator skid buffer, packet decode, configuration, position     west strip
prefetch        dual-clock FIFO of the previous frame in two macros               Q south pair
update          confirm or age the background of each block                       middle
project         projection, footprint, bank requests, ring flow control           middle
scatter bank    read-modify-write of the kept candidates of one bank (x4)         P pair channel
drain           reads completed rows in raster order and clears them              middle
egress          flop dual-clock FIFO (8 x 65 bits) to the fabric write port       middle, south
background      current background rows in four macros                            Q north pairs
lookup          six-stage lookup and bilinear blend                               east strip
=============== ================================================================= ============

The SRAMs, clock gates and synchronizers sit behind the wrappers
``bvt_sram_2p``, ``bvt_clock_gate``, ``bvt_sync`` and ``bvt_reset_sync``. The
reset handshake of one side of a crossing is ``bvt_crossing_reset``.

2.2 Fields and positions
------------------------

The ingress keeps the position (row, column) of the next block. Markers in
the block packets are authoritative, and the position follows from them.

* A block with the start-of-field marker (SOF) is block (0, 0) of a new field.
  A field that is still open is closed, and is complete only if its last
  block (H-1, W-1) was processed.
* A block with the end-of-row marker (EOR) ends its row. The next block is at
  column 0 of the next row.
* A block that is not SOF is at the column after the previous block.
* A block in columns W and above, or in rows H and above, is accepted and
  dropped. Blocks are also dropped while no field is open, that is after
  reset until the first SOF, and after a complete field until the next SOF.
* An EOR block in column c < W-1 ends a short row. The ingress then inserts
  null blocks for columns c+1 to W-1, one per slot, while me_ready is low. A
  null block has foreground error 0 and background error 127, so it confirms
  nothing and keeps the propagated background.
* Processing the block (H-1, W-1) completes and closes the field.

Every position of every row that a field reaches is therefore processed, in
raster order. W and H are the field size in blocks, taken from the
configuration registers when the SOF block is accepted.

2.3 Configuration
-----------------

Configuration packets write the pending copy of a register. All pending
values become active when the next SOF block is accepted, and the SOF block
itself uses them. The register map is in the interface specification. The
previous-field flag PREVIOUS says whether the field may use the frame that the
field before it wrote.

2.4 Field tags and the previous field
-------------------------------------

Each field gets a 16-bit tag. The tag counter is incremented when an SOF
block leaves the ingress (edge h of section 8.3) and the field takes the new
value, so the first field after a fabric reset has tag 1. An SOF block that a
core reset discards in the ingress takes no tag, and one discarded after it
has left the ingress uses up its tag, which no frame then carries. The tag counter is held clear while the core sees
the fabric in reset, and me_ready is low for that time (section 9.3), so no
field opens during a fabric reset, however long. The counter is also cleared
at power-up and is kept through a core reset alone. The prefetch removes
every frame that no later field can use (section 7), so a tag is never
reused while an older frame with the same tag can still be in the fabric.

Field n uses the frame of field n-1 (the previous field is present) when all
of the following hold:

* PREVIOUS is 1 for field n;
* field n-1 was complete;
* field n-1 had the same W and H as field n;
* no reset of either domain occurred since field n-1 opened.

Otherwise the previous field is absent and every propagated candidate of
field n is empty. A change of PREVIOUS alone does not make the next field
absent.

3 Update
========

The update unit takes one block per slot in raster order. For block (r, c) it
has the estimator's foreground error ``fg_error`` and background candidate
``bg`` (vector and error), and the propagated candidates P0 and P1 of the
block from the previous frame (empty when the previous field is absent, and
P1 empty when CANDIDATES is 1).

3.1 Ageing
----------

Each propagated candidate is aged on its own:

* an empty candidate stays empty;
* its age plus one, computed without wrapping, is compared with AGE_LIMIT,
  and a candidate whose new age exceeds the limit becomes empty;
* otherwise its new error is its error plus AGE_STEP, saturated at 126, and
  its vector is unchanged.

The kept candidate is the aged candidate with the lower error. On equal
errors candidate 0 is kept. It is empty when both aged candidates are empty.

3.2 Confirmation
----------------

The background is confirmed when ``fg_error >= FG_HIGH`` and
``bg.error <= BG_LOW`` and ``bg.error != 127``. The result is then the
candidate ``{bg.vx, bg.vy, bg.error, age 0}``. Otherwise the result is the
kept candidate.

3.3 Outputs
-----------

Every result, empty or not, is written to the background memory at (r, c),
and a non-empty result is sent to the project unit. The update unit also
moves the lookup window (section 8.3).

4 Projection
============

4.1 Footprint
-------------

A result at block (r, c) with vector (vx, vy) is projected to the quarter-pel
position

* X = 64 c + vx
* Y = 64 r + clamp(vy, -128, 128)

The vertical motion is clamped to two block rows for the position only. The
entry that is inserted keeps its own vector, error and age. The footprint is
the set of blocks (by + i, bx + j) with by = Y >>> 6, bx = X >>> 6 and i, j in
{0, 1}, where i = 1 is included only when Y mod 64 is not 0, j = 1 only when
X mod 64 is not 0, and the block lies in the field (0 to H-1, 0 to W-1). Each
footprint block is a target. A footprint touches each of the four banks at
most once.

4.2 Insertion rule
------------------

A target keeps a list of CANDIDATES entries with distinct vectors, sorted by
error with empty entries last. An incoming entry e is merged as follows.

* If a non-empty entry of the list has the vector of e, that entry is replaced
  by e when e's error is lower, and the list is sorted again. Otherwise the
  list is unchanged.
* Otherwise e is inserted ahead of the first entry whose error is higher than
  e's, and the last entry falls off the list.

An entry of equal error keeps its place ahead of e. Vectors are compared in
full (22 bits). Successive insertions into one block are applied in the
order of their source blocks in raster order, and within one source block the
footprint targets are independent.

5 Scatter memory and insertion pipeline
=======================================

5.1 Ring and banks
------------------

The scatter memory is a ring of 8 block rows. Ring row q of block row R of a
field is ``q = (base + R) mod 8``. The ring base of the first field after
reset is 0, and each field's base is the previous field's base plus that
field's H, modulo 8, so consecutive fields follow each other around the ring.
Block (R, C) lies in bank ``{q[0], C[0]}`` at address ``{q[2:1], C[6:1]}``.
Each bank has CANDIDATES macros, one for each list position, so each macro
word is one entry. Words 60 to 63 of each slot are never used.

5.2 Two-cycle slots
-------------------

A phase bit in clk_core toggles at every rising edge and is cleared by the
core reset, which divides time into two-cycle slots. An even edge is an edge
at which the phase bit is 0 before the edge. The ports of every scatter macro
are scheduled as follows.

=========== ======================= =========================
Port        Even edges              Odd edges
=========== ======================= =========================
A (read)    drain read              insertion read
B (write)   insertion write         drain clear write
=========== ======================= =========================

5.3 Insertion pipeline
----------------------

The project unit issues a block's bank requests only at an even edge t. A
block that becomes ready for an odd edge waits one cycle, so an odd gap in
the input never moves a request off the slot. Each bank then runs the
following steps.

========= =========================================================
Edge      Step
========= =========================================================
t         request registered (target, entry, address)
t+1       port A reads the address (insertion read)
t+2       read data registered at the macro outputs
t+3       merge sources and choices registered
t+4       port B writes the merged list (insertion write)
========= =========================================================

At t+3 the bank registers the list, the entry and three choice bits, so the
merged words that port B writes at t+4 are one select level after those
registers. The request of the next slot to the same address reads at t+3,
before the write at t+4 lands. The bank therefore forwards its merged-list register into
the merge in place of the read data when the two requests have the same
address. Forwarding is qualified by a valid bit of the previous slot's
request, which is cleared when its write lands, so a stale register never
matches. The address comparison is registered one edge early. A request two
slots later reads after the write and needs no forwarding.

The read data are registered by flip-flops placed within about 100 um of the
DOUT pins, with no logic before them, because the read leaves only 1.0 to
1.3 ns at the slow corner (section 10.3).

5.4 Row windows and flow control
--------------------------------

Source row s writes target rows s-2 to s+2. Each ring row has a free flag,
set after reset once the row has been cleared and set again when the drain
clears it. A ring row is claimed (its flag cleared) when a source row that
targets it starts.

* Source row 0 of a field starts only when the ring rows of rows 0, 1 and 2
  (those inside the field) are free.
* Source row s > 0 starts only when the ring row of row s+2 is free, or s+2
  is outside the field.

While a source row waits, me_ready is low. Block row R is complete when the
last insertion write of source row R+2 has landed, or when its field has
closed. The drain handles fields in order and, for each, the rows that it
reaches in order (section 6).

After a reset the design clears every scatter word to the empty word before
it raises me_ready. The drain clears one word of every bank at each even edge, so this takes 480 cycles.

6 Drain and egress
==================

6.1 Drain
---------

The drain reads a complete row in raster order, two blocks (one column pair)
at a time from both banks of the row's parity on an even edge, clears the
same words on the next odd edge, and writes one beat per block to the egress
FIFO. A beat is ``{candidate 1, candidate 0}`` (candidate 1 is the empty word
when CANDIDATES is 1). The drain reads only when the egress FIFO has room for
two beats. Each bank has read request and address registers of its own in
the drain, because the four banks span the height of the scatter column.

6.2 Frames
----------

Each field produces one frame on fab_wr. A frame is a header beat followed by
the block beats of its rows in raster order.

* A complete field gives W x H block beats, and fab_wr_last marks the beat of
  block (H-1, W-1).
* A field closed early (by SOF) gives rows 0 to min(H-1, s+2), where s is
  the last source row that received a block, followed by a close beat that
  carries fab_wr_last. A close beat holds two empty words.
* A frame cut by a core reset is closed by the egress with a close beat
  (section 9.3).

A frame that ends with a close beat is short, and the block never uses it.
The drain keeps a queue of four field descriptors (tag, W, H, ring base and
how the field closed). The project unit does not start a field while that
queue is full.

6.3 Egress
----------

The egress is an 8-word flip-flop FIFO of 65 bits (beat and last). The core
side writes it, and the fabric side reads it and drives fab_wr_valid,
fab_wr_data and fab_wr_last, which are registers. Once fab_wr_valid is high,
it and the beat stay unchanged until fab_wr_ready is sampled high. The fabric
side keeps a frame-open flag, set when a header leaves and cleared when a beat
with fab_wr_last leaves. Only rst_fab_n clears it.

6.4 Header beat
---------------

The header beat has the following layout. Both words have error 127 and age
7, which no entry has.

=========== ===========================================
Bits        Content
=========== ===========================================
[63:57]     H, rows of the field
[56:50]     W, columns of the field
[49:42]     zero
[41:32]     10'h3FF
[31:16]     field tag
[15:10]     zero
[9:0]       10'h3FF
=========== ===========================================

7 Prefetch
==========

The prefetch is a dual-clock FIFO of 256 beats in two macros (candidate 0 in
one, candidate 1 in the other). The fabric side writes every beat that it
accepts on fab_rd through port A in clk_fab, with fab_rd_ready high while the
FIFO has room and the crossing is out of reset. The core side reads through
port B in clk_core. Pointers are Gray coded and pass through two-flop
synchronizers. fab_rd_last is not used by the block, because frames are
found by their headers.

The core side works field by field. The only frame that a later field can
use is the frame of the last field opened, so every other frame is
discarded.

* Outside the stream of a field, the core side discards every beat ahead of
  the header that carries the tag, W and H of the last field opened, and
  parks at that header without removing it. This also holds while a field
  without its previous field is open, and after a reset.
* When the next field opens with its previous field present, its frame is
  the one behind the parked header. If that header has not arrived yet,
  beats are discarded until a header with the tag of field n-1 and the W
  and H of field n is found.
* After that header, the core side hands one beat to the update unit for
  each block of the field, in raster order. The stream ends with the beat of
  block (H-1, W-1), and the next field's seek begins.

While the core side removes no beat, fab_rd takes up to 260 beats ahead of
it, 256 in the FIFO and four in its output buffer. The core side removes
none while it is parked at the header of the last field opened, while the
update takes no beat in a stream, and in the cycle after a field opens.

The update unit waits while the beat that it needs is not yet there. With
the fabric ready and the frame present, no pause occurs, also across a field boundary, because the
header and the first beat are fetched during the previous field. Row 0 of the
previous frame is complete only after source row 2 of that field, so this
holds from a field size of W x (H - 3) >= 21 blocks, W not 3, with the fabric
returning each beat within 12 clk_fab cycles, and not in the first two
fields after a size change. On smaller fields the update waits for the
first beats, up to 42 cycles in a field at H = 3 (observed in simulation at
fabric latencies of 2 to 12 cycles). After a size change the first field of
the new size can be held back while the rows of the field before it drain,
and the next field that uses its previous field waits at its start while
frames that no field uses leave fab_rd, one beat a clk_fab cycle. The
field before the change holds its rows in the ring until the drain has
read them, and its frame comes back ahead of the new field's own, because
the fabric returns frames in the order written.

8 Background and lookup
=======================

8.1 Background memory
---------------------

The background memory is a ring of 8 block rows of the current field in four
macros, banked like the scatter memory but with ring row ``R mod 8``. Block
(R, C) lies in bank ``{R[0], C[0]}`` at address ``{R[2:1], C[6:1]}``. Port A
is the lookup read, port B the update write.

The update unit holds a write enable, address and entry register for each
bank. They are loaded together with its result register, and only the
bank that the result belongs to is loaded, so every input of a background
macro is driven from registers of that bank alone.

8.2 Lookup pipeline
-------------------

A request sampled at rising edge k is answered by outputs that change at edge
k+6. The steps are listed below.

======= =================================================================
Edge    Step
======= =================================================================
k       request registered (L0), once for the blend and once for each bank
k+1     bank addresses latched by the four macros, window decision
k+2     read data registered in the background pair channels
k+3     read data registered at the blend unit
k+4     empty neighbours replaced, weighted products registered
k+5     sums, error and confidence registered
k+6     output registers change
======= =================================================================

Each bank forms its read address and read enable at k+1 from its own copy
of the request and of the window and field size registers, and places them
beside its macro. A register that drives two banks a pair apart cannot
meet the macros' hold and transition limits on both branches, so the copies
are never shared. Every copy takes the same value at the same edge.

ip_rsp_valid is high for the one cycle after edge k+6 exactly when a
request was sampled at k and the core stays out of reset from edge k to edge
k+7, at which the response is sampled. A core reset that falls between k
and k+7 clears the response. The data outputs
change only with a response and hold their values otherwise.

8.3 Window
----------

Lookups are served only from block rows whose background is final. The
window is a range of rows held in a register, and is set by the update unit
as follows.

* When the update unit takes an SOF block, the window becomes empty.
* When the background write of block (r, 0) lands, the window becomes rows
  max(0, r-6) to r-1 (empty for r = 0).
* When the background write of block (H-1, W-1) lands, the window becomes
  rows max(0, H-6) to H-1, and stays so until the next SOF.
* A reset of either domain empties the window.
* A write of the previous field that lands at or after the edge at which
  the SOF block is taken does not change the window. When an SOF follows the last block of a field
  within two slots, the bottom rows of that field are therefore not served.

Row r-7 is not served while row r is written, so the row whose ring slot is
written next is never read while a lookup is in flight. A request sampled at
edge k uses the window value after edge k. A window that changes at edge w
thus applies to requests sampled at w and later, whose reads fall at w+1 or
later.

The edge of every move follows from the edges at which packets are accepted
at me_*. Packets pass the ingress in the order of acceptance, and the update
takes blocks from it, at most one every second edge. A packet accepted at
edge a leaves the ingress at edge h, and the update takes a block at edge t,
as listed below. h' and t' belong to the packet and the block before it. A
dropped block leaves like a configuration packet, and after null blocks h'
is the last null block's t less one.

=========================================== ===========================================
Event                                       Edge
=========================================== ===========================================
configuration packet leaves the ingress     h = max(a + 1, h' + 1)
block leaves the ingress                    h = max(a + 1, h' + 1, t' + 1)
update takes the block                      t = h + 1
update takes the null blocks after it       t + 2, t + 4 and so on
SOF block empties the window                t
write of (r, 0) or (H-1, W-1) lands         t + 4 when the field uses its previous
                                            field, and in the fields after such a
                                            field until the update finds no block
                                            for two cycles, t + 3 otherwise
=========================================== ===========================================

A block accepted at edge a into an idle ingress is therefore taken at a + 2,
and moves the window at a + 5, or a + 6 with the previous field. A field
that follows a field with its previous field, a block every two cycles,
keeps the later edge, because the update's ageing stage stays a cycle
behind until two cycles pass without a block. These edges
hold exactly while the update does not wait. It waits for the beat of the
previous field (section 7) and for the project unit (section 5.4), and each
cycle of waiting holds every packet in flight and every later edge of the
table by one edge. The length of a wait is not fixed at the ports, so the
interface specification gives the range within which a move may then fall.

8.4 Neighbourhood and weights
-----------------------------

A request gives a sub-block position (x, y) in 4x4-pixel units. W and H are
those of the field that the background holds. The answer is vector 0, error
127 and confidence 0 (no answer) when x >= 4 W, y >= 4 H, or either row of
the neighbourhood lies outside the window. No macro is read for such a
request.

Otherwise the neighbourhood's top-left block and the weights in eighths are

* c0 = (x - 2) >>> 2 and wx = 2 ((x - 2) mod 4) + 1,
* r0 = (y - 2) >>> 2 and wy = 2 ((y - 2) mod 4) + 1,

and then limited to the field: c0 < 0 gives c0 = 0 and wx = 0, c0 > W-2 gives
c0 = W-2 and wx = 8, and the same for r0, wy and H. The four neighbours are
n00 = (r0, c0), n01 = (r0, c0+1), n10 = (r0+1, c0) and n11 = (r0+1, c0+1), one
in each bank. Their weights are

* w00 = (8 - wx)(8 - wy), w01 = wx (8 - wy),
* w10 = (8 - wx) wy, w11 = wx wy,

which add up to 64. The smallest field is therefore 2 x 2 blocks.

8.5 Empty neighbours and blend
------------------------------

An empty neighbour takes the value of the first non-empty one in a fixed
order: the horizontal neighbour, then the vertical one, then the diagonal one
(for n00 the order is n01, n10, n11). The replacement uses the neighbours as
read. When all four are empty there is no answer. Otherwise, with the
replaced values,

* vx = (sum of w vx + 32) >>> 6, and the same for vy,
* error = (sum of w error + 32) >> 6,
* confidence = max(1, 15 - (error >> 3) - 2 E), where E is the number of
  empty neighbours.

ip_rsp_vector is {vx, vy}.

9 Clocks, resets and modes
==========================

9.1 Clocks
----------

The clocks are listed below. The two functional clocks are asynchronous to
each other.

======== =========== ============ ========== =============================================
Clock    Source port Func period  Shift      Domain contents
======== =========== ============ ========== =============================================
clk_core clk_core    7.407 ns     40 ns      all units but the fabric sides of the crossings
clk_fab  clk_fab     7.5 ns       40 ns      prefetch fabric side, egress fabric side
======== =========== ============ ========== =============================================

Both crossings are FIFOs with Gray pointers through two-flop synchronizers.
A FIFO word is read only after the pointer that announces it has passed the
synchronizer, so the path from the word to the reading register is not
sensitized while the word changes. The constraints bound every crossing path
with a maximum delay and release it from hold, and no clock groups are used.

9.2 Reset structure
-------------------

Each reset pin is asserted asynchronously and released through a two-flop
reset synchronizer of its own domain. Both clocks must run while a reset is
low, for at least 32 cycles of each. The crossings use the handshake of
section 9.4, so a reset of one domain never changes a register of the other
domain asynchronously.

9.3 Reset of one domain
-----------------------

The effects of each reset are listed below.

* **rst_core_n alone.** The core domain is reset, the configuration registers
  included, and the field in progress is abandoned. The tag counter is kept.
  me_ready is low and no lookup sampled in reset is answered. The egress
  fabric side completes the beat that it offers, closes an open frame with a
  close beat, discards the rest of its FIFO and then waits. The prefetch
  fabric side drops fab_rd_ready within three clk_fab cycles, and discards
  its FIFO and the beats taken until then. After release the
  core clears the scatter memory and raises me_ready once its own crossing
  flags have cleared (section 9.4). Beats then wait in the egress until its
  fabric side has finished its handshake. The first field after the reset has
  no previous field.
* **rst_fab_n alone.** The fabric sides are reset at once: fab_wr_valid and
  fab_rd_ready fall and the frame-open flag is cleared. Within six clk_core
  cycles the core sees it, lowers me_ready, abandons the field in progress,
  empties the window, and clears its scatter ring and row state. The tag
  counter and the fabric's contents restart, and the configuration registers
  are kept. me_ready can stay high for three clk_core cycles after
  rst_fab_n falls. A configuration packet accepted then, or still in the
  ingress when the core sees the reset, writes its register, and an SOF
  block accepted then, or not yet taken by the update, opens no field.
  me_ready stays low until the core sees rst_fab_n released, four to six
  clk_core cycles after rst_fab_n rises (one more when a synchronizer
  resolves late), and until the scatter memory has been cleared. The first
  field after the release has tag 1. Lookups are still answered, with no answer
  while the window is empty.
* **Both.** The union of the two.

A lookup sampled at the third rising edge of clk_core after rst_core_n rises
is the first to be answered. me_ready rises no earlier than 480 cycles after
rst_core_n rises. A transfer offered in the first cycle after a reset ends is
therefore not taken until the block is ready.

9.4 Crossing reset handshake
----------------------------

Each side of each crossing holds a crossing-reset flag, a register of its own
domain, which the other side sees through a two-flop synchronizer. The
handshake of one side follows these rules.

* The flag is set asynchronously by its own domain's reset, and synchronously
  when the side sees the peer's flag rise. A side that sees the peer's flag
  rise first completes what it offers at its port (the egress fabric side
  also closes an open frame).
* While the flag is set, the side makes no FIFO transfer and its port makes no
  transfer.
* The side clears its FIFO pointer and its pointer synchronizer only while it
  sees the peer's flag set, because the peer then ignores that pointer, or
  while its own domain is in reset. The own reset counts as a clear, because
  a long reset can hold the synchronizer while the peer's whole episode
  passes.
* The flag clears when the own domain is out of reset, at least 16 cycles have
  passed since it was set, the pointer was cleared during this episode, and
  the side's port is idle.
* A side transfers only while its own flag is clear and it sees the peer's
  flag clear.

A fabric reset alone thus reaches the core as the egress and prefetch core
sides' flags, which also hold the core's datapath in reset.

9.5 Modes
---------

Sign-off uses two modes. In ``func``, test_mode and scan_en are 0. In
``shift``, both are 1, both clock ports run at 25 MHz, clock gates are open
and the reset synchronizers are bypassed from their pins. Every flip-flop is
on a scan chain, with eight chains in clk_core and one in clk_fab, balanced in
length. No chain mixes domains or ends on a synchronizer's first stage. Clock
gates use sg13g2_slgcp_1 with its scan enable on scan_en. The scan ports
stand in the RTL with scan_out tied low, and the flow stitches the chains.

10 Implementation
=================

10.1 Floorplan
--------------

The floorplan follows the data flow from west to east. The die is 2330 x
1552 um and the core, on the row and site grid, runs from (20.16, 18.90) to
(2309.76, 1530.90) um. The macros stay in R0 (pins down) or MX (pins up),
because their supply pins run vertically on Metal4 and are crossed only by
horizontal Metal5. Every macro pair faces its pins across an 80 um channel,
and back-to-back macros are 20 um apart. The halo is 6 um on the pin edge,
1 um on the back edge and 5 um on the two side edges, which keeps the
cells' n-wells clear of the macros' wells. The gaps between back-to-back
macros, and between a column and the core edge, are closed to placement,
because a cell there can reach its fanout only across a macro; channel
cells are also kept off the corners and back edges where they would stand
within the n-well spacing of a macro (DRC rule NW.b1).

The flow derives the macro positions from the core box and the macro size
by query, not from constants. The positions below are those of the
floorplan database of run 13. Run 15 places them the same way.

=========== =================== ===========================================================
Region      x (um)              Contents
=========== =================== ===========================================================
west strip  20.2 to 314.8       estimator pins, ingress
column P    314.8 to 1017.6     scatter, four pairs (one bank each), y 37.0 to 1512.8
middle      1017.6 to 1312.3    update, project, drain, egress, clock entry, fabric pins
column Q    1312.3 to 2015.1    background, two pairs, y 784.9 to 1512.8; prefetch pair, y 37.0 to 391.0
east strip  2015.1 to 2309.8    lookup, interpolator pins
=========== =================== ===========================================================

A pair is 2 x 136.97 + 80 = 353.94 um high, so four pairs with three 20 um
gaps fill 1475.8 um of column P. Fabric, clock, reset and scan pins sit on the
south edge under the middle region. Signals route on Metal1 to Metal5.

10.2 Power grid
---------------

VDD and VSS use Metal1 followpins and vertical TopMetal1 stripes, 5 um wide
at a 75.6 um pitch, which are the block's supply pins. The rails join the
TopMetal1 stripes through via stacks. Horizontal Metal5 stripes would run
parallel to the rails and block those stacks, so in the core Metal5 is left
to signals. Every macro gets horizontal Metal5 stripes, 2 um wide at a 20 um
pitch, across its Metal4 VDD!, VDDARRAY! and VSS! pins, joined to TopMetal1
above, and VDDARRAY! joins VDD. TopMetal2 is left to the chip. The static drop limit is 3% of the supply
on each rail, 36 mV at the typical 1.2 V corner.

10.3 Timing budget
------------------

The main budgets at the slow corner (1.08 V, 125 C) are derived below.

=============================== ===========================================
Item                            Budget
=============================== ===========================================
clk_core period less setup      7.407 - 0.222 = 7.185 ns
SRAM read, clock to DOUT        5.3 to 5.5 ns, 5.6 to 5.7 ns with 5% derate
SRAM read capture margin        1.0 to 1.3 ns after flop setup
Estimator port (internal)       7.185 - 3.0 = 4.18 ns
Interpolator port (internal)    7.185 - 3.7 = 3.48 ns
Fabric port (internal)          7.5 - 0.225 - 3.4 = 3.87 ns
SRAM input hold                 0.3 to 1.4 ns, delay cells on about 756 pins
=============================== ===========================================

Every port is registered inside the block.

10.4 Clock tree
---------------

clk_core enters under the middle region and is balanced over the flip-flops
and the 26 core-side macro clock pins. Every read data bit is registered by a
flip-flop within about 100 um of its DOUT pin, and the skew between a macro's
clock pin and its capture flip-flops is held under 100 ps. clk_fab reaches the
prefetch write port in the prefetch pair's channel and the fabric registers
under the middle region. Clock gates sit at unit level.

The port registers of one interface must lie within 2% of the period of
each other in clock arrival. The interpolator's request and response
registers are therefore clocked from the ungated branch and load through an
enable, and only the internal lookup stages L1 to L5 are gated. After the
tree is built, the clock tree hook moves the interpolator's port registers,
the per-bank request copies included, onto a subtree of their own: leaves
of at most eight registers grouped by position, four leaves to a branch
buffer and one root buffer over the branches, each buffer at the middle of
what it drives. The root hangs on the tree node that keeps the registers'
mean arrival nearest their median on the register tree, and the branch and
leaf buffers take the sizes that bring each group nearest that median. The
estimator and fabric read ports have no gated register. The fabric write
data and last registers sit behind the egress port gate, which met the
limit with 85 ps in run 09.

The tree builder is kept off the macro clock pins. After the register tree is
built, each macro clock pin is driven by a buffer of its own beside the pin,
hung on the parent net of the leaf that clocks the registers it talks to: the
capture flip-flops of a read port, the register behind the write data of a
write port. The 32 capture flip-flops of a read port move onto four leaf
buffers of their own on that same parent net, eight each in order along the
port, so that pin and captures sit one buffer below one tree node. A clock net
with more than eight loads is split, because the kit's fanout limit of 8
holds on clocks too.

Routing moves these arrivals: clock nets through the channels between the
macro rows can be routed several times their length. The base's last
closure round therefore times each interface's port registers and each
read port's capture flip-flops on the extraction of the routed layout, and
puts buffers between the clock net and the clock pins of those that arrive
early, a stage at a time, until the port registers of each interface lie
within 0.10 ns of each other and each read port's captures within
0.05 ns of its clock pin; the check of the routed layout at the end of the
round does the same again on its own extraction. The buffers belong to
the base's tree, which the ECO revision keeps.

10.5 Clock gating
-----------------

A register group that loads on one enable and is idle in much of the
workload is clocked through a clock gate of its own (``bvt_clock_gate``,
sg13g2_slgcp_1 with its scan enable on scan_en). The gate's enable is the
group's load condition, so the registers load at every edge that passes the
gate. Port registers and synchronizers are never gated, and groups of fewer
than about 8 flip-flops are not gated, because the gate and its tree would
cost about as much as they save. In shift mode scan_en opens every gate, so
every gated register shifts.

The gated groups are listed below. The load share is the share of cycles in
which the enable was high on the workload run of run 09.

============ ================================ ===== ========== ======================== ============
Unit         Group                            Gates Flip-flops Enable                   Load share
============ ================================ ===== ========== ======================== ============
egress       FIFO words                       8     8 x 65     word write               6%
egress       read pointers, fabric port data  2     89         read step, port load     50%
lookup       stages L1 to L5                  5     417        stage valid              100%
prefetch     output buffer entries            4     4 x 65     entry write enable       8%
drain        beat buffer halves               4     260        hold select low          12%
scatter bank insertion read stage             4     4 x 40     request at an odd edge   29%
scatter bank merge stage                      4     4 x 107    read valid at odd edge   29%
project      descriptor queue entries         4     4 x 33     descriptor push          once a field
update       block register                   1     76         blk_ready                67%
update       beat register                    1     64         pf_ready                 33%
update       ageing stage                     1     140        ageing stage empty       51%
update       result stage                     1     79         result stage empty       51%
update       field registers and bank copies  1     87         field start              once a field
update       bank write registers             4     4 x 40     write to the bank        12%
update       window and bank copies           1     75         window move              once a row
============ ================================ ===== ========== ======================== ============

The script scripts/report_clock_gating.tcl gives the share of flip-flops
behind a gate for each unit from a netlist or database, and with a power
report also the flip-flop and clock tree power of each unit.

10.6 Macro input drivers
------------------------

Every register that reaches an input of a macro, through buffers and
combinational logic, reaches the inputs of one macro group only: one
background bank, one scatter bank pair or the prefetch pair. Registers that
must hold equal values for several banks are copies with the keep
attribute, so synthesis does not merge them again. The script
scripts/check_macro_drivers.tcl reads a placed database and lists every
register whose driven macro pins lie more than 150 um apart. It fails on
the database of run 09.

10.7 Area and utilization
-------------------------

The macros take 14 x 96,267 um2 = 1.348 mm2. The outline was fixed at RTL
freeze from the measured cell area. The die is 2330 x 1552 um
(3.616 mm2) and the core 2290 x 1512 um (3.462 mm2), so 56% utilization
leaves 0.59 mm2 for cells. The closed base must lie within 53 to 59%, that
is 0.487 to 0.695 mm2 of cells.

The clock tree, timing and hold repair, the closure rounds and the antenna
diodes add their cells after placement. In run 19 they raised the cell area
from 511,817 um2 in the placed database to 636,611 um2 in the closed base,
a factor of 1.244. The placed database must therefore hold 0.392 to
0.559 mm2 of cells, a placed utilization of 50.3 to 55.0%, which the
floorplan check (scripts/check_floorplan.tcl) holds in continuous
integration. The factor rests on one run and moves with the hold repair,
so the band is an estimate; the utilization check of the closed base
(scripts/check_utilization.tcl) holds the target itself.

11 Sizing record
================

The first synthesis of the full design gave 24,027 cells with the 14 macros,
or 22,284 without the buffers that ABC inserts (run 01). CANDIDATES = 1 would
remove four scatter macros and the second list position, moving the design
further from the 30,000 instances and 14 macros then estimated, so
CANDIDATES is 2, the top of its range.
After the timing fixes of run 02 synthesis gives 23,653 cells and 4,398
flip-flops. With the changes of section 12 it gives 22,248 cells (20,446
without buffers and ties) and 4,796 flip-flops, and the closed base layout
of run 15 holds 34,867 placed cells with the taps, clock tree, repair and
hold buffers, beside the 14 macros.

12 Change notes
===============

The RTL was frozen before the first layout. It has since changed only for
the reasons listed below, each taken from a run's reports.

=== ============================================================ ==================== ===============================================
No  Change                                                       Units                Reason
=== ============================================================ ==================== ===============================================
1   Each background bank registers the lookup request, the       lookup, update,      run 09 setup and transition reports
    window and the field size in copies of its own, and is       background
    written from write registers of its own.
2   Each scatter bank gets drain read request and address        drain, project       run 09 database, macro driver check
    registers of its own, and the per-bank insertion addresses
    are kept apart in synthesis.
3   The interpolator's request and response registers move to    lookup               run 09 port-register skew
    the ungated clock.
4   Clock gates on the idle register groups of section 10.5.     prefetch, drain,     run 09 power report (clock 35.7 of 91.8 mW)
                                                                 scatter bank,
                                                                 project, update
=== ============================================================ ==================== ===============================================

In run 09 one register stage drove column address bit 0 to background
banks 0 and 2, which are 374 um apart. Hold repair at the clock tree put
delay cells on the shared net, and the path missed setup by 0.525 ns with
1.855 ns transition at 12 macro pins against the macro's 0.595 ns. The macro
driver check then listed 115 registers of the lookup, update, drain and
project units that drive macros 454 to 1,202 um apart. After change 1 and 2
every such register drives one bank, so hold repair lands on each branch
alone. The check passed on a trial placement of the changed RTL and on the
placed database of run 13.

The interpolator's request registers sat behind the lookup's clock gate and
spread over 408 ps against 148 ps at the port registers in run 09. After
change 3 they are on the ungated branch with the other port registers. In
run 13 the interface's 121 port registers, the per-bank request copies
included, still spread over 325 ps at the slow corner, on 22 leaves of the
register tree. The clock tree hook now gives them a subtree of their own
(section 10.4), a layout change with no change to the RTL, and in run 15
they spread over 65 ps.

In run 09 the clock took 35.7 mW of the 91.8 mW of the workload, and only
the egress and lookup registers were behind clock gates. The share of
flip-flops behind a gate is given below for each unit, for run 09's final
netlist and for the synthesized netlist after change 4. Units without a
gate in either are left out.

============== ============ ============ ============ ===========
Unit           Run 09       Run 09 share After        After share
============== ============ ============ ============ ===========
drain          0 of 450     0.0%         260 of 476   54.6%
egress         609 of 662   92.0%        609 of 662   92.0%
lookup         468 of 475   98.5%        417 of 551   75.7%
prefetch       0 of 660     0.0%         260 of 660   39.4%
project        0 of 426     0.0%         132 of 442   29.9%
scatter bank   0 of 932     0.0%         588 of 932   63.1%
update         0 of 415     0.0%         681 of 695   98.0%
all units      1077 of 4398 24.5%        2947 of 4796 61.4%
============== ============ ============ ============ ===========

The lookup's share falls because its request and response registers
(change 3) and the bank copies of change 1 are on the ungated clock.

The saving is an estimate from the power report of run 09 (typical corner)
and the load shares of section 10.5. A flip-flop drew about 5.5 uW of
internal power there, almost all of it at the clock pin, and about 7 to 10
uW more in its share of the clock buffers. Over their idle cycles the newly
gated groups save about 8.0 mW at the flip-flops and up to 11.7 mW in the
clock buffers. The second figure is an upper bound, because the buffers
above each gate keep running. The 30 new gates draw about 0.2 mW. The bank
copies added by changes 1 and 2, which run 09 did not have, are counted at
the update unit's mean figures. Sign-off measured 80.1 mW on the same
workload in run 13, of which 29.7 mW in the clock network, against 91.8 and
35.7 mW in run 09.
