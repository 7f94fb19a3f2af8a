Interface specification
=======================

The ray dispatch balancer ``rdb`` is seen through its ports, the packets on its command and return
streams, and the registers that those packets reach. This document gives every rule that a user or a
testbench needs at the ports. The architecture behind it is in the Crestline-RDB design
specification.

Cycle numbering is by rising edges of the port's clock. A transfer on a valid/ready port happens at
an edge at which both are sampled high. Every output is driven from a register, and every input is
registered before it is used.

Clocks and resets
-----------------

==============  =====  =========================================================================
Port            Dir    Function
==============  =====  =========================================================================
core_clk        in     core clock, 1.25 ns (800 MHz)
fab_clk         in     fabric clock of the spill and fill port, 1.499 ns (667 MHz), asynchronous
core_rst_n      in     core reset, active low, asynchronous at the port
fab_rst_n       in     fabric reset, active low, asynchronous at the port
test_mode       in     0 in the functional mode; 1 in scan shift and capture
scan_en         in     scan shift enable
scan_in[39:0]   in     scan chain inputs (chains 0 to 34 on core_clk, 35 to 39 on fab_clk)
scan_out[39:0]  out    scan chain outputs
==============  =====  =========================================================================

Each reset passes a two-flop synchronizer in its own clock domain and then resets every register of
that domain synchronously. Assertion and release therefore both take effect two edges after the port
changes. With ``test_mode`` high the reset ports act on the registers directly.

Let edge 1 be the first rising edge of a domain's clock at which its reset port is sampled high after
a reset.

* Every ready output of the domain is low up to edge 3, and is first high in the cycle after edge 3
  unless the port is held off for another reason. A transfer presented before then is held and is
  taken at edge 4 at the earliest.
* An input that cannot be held off (``launch_credit``, ``fab_req_credit``, ``fab_fill_valid``) is
  counted when it is high in the cycle that ends at edge 3 or any later edge. A pulse in an earlier
  cycle is ignored.
* The reset must be held low for at least four edges of its own clock.

A core reset alone clears all bins, the spill directory, the miss queue, the ray-generation queue,
the raster queue, the configuration registers and the counters. Every compute-unit credit counter
is zero after it. A wave whose beats were cut by the reset has no last beat, and the compute units,
which share the core reset, discard it. Records in memory from earlier spills are abandoned.

``STATUS`` bit 32 (fabric side ready) is low while either domain is in reset. After a core reset it
rises at core edge 7 or 8, and after a fabric reset at the fourth to sixth core edge after
``fab_rst_n`` rises, depending on the phase of the two clocks. After both it rises at the later of
the two.

A fabric reset alone abandons every spill and fill in flight and invalidates the whole spill
directory, because the block cannot know which writes reached memory. The memory endpoint's port
logic must share the fabric reset (see Integration requirements). Each record held in the directory,
a victim's included from the edge at which it is chosen, and each spilled record that a refill was
still waiting to have filled, is added to ``LOST_RECORDS`` once. A bin that was waiting for a fill
stops waiting and launches the entries written by its own hits, with the lanes of the lost entries
masked. A refill that found its group in the directory before the reset took effect, and whose bin
is allocated only after the reset because the allocation waited, is treated in the same way, and no
fill read is sent for its slot. A refill made by a FLUSH has no entries of its own, so it
launches a hit wave with every lane masked, which takes a slot like any other wave and which a
compute unit accepts. Until the fabric side is out of reset, a victim launches as a partial wave
instead of spilling.

While either domain is in reset both asynchronous FIFOs between the domains are held empty on both
sides. The fabric side keeps, outside the core reset, the number of fill beats it has requested and
not received. After a core reset it discards exactly that many beats, returns their fill credits,
and sends no request until the number is zero and the core side is out of reset.

Traversal result ports
----------------------

Two identical ports, ``trv0_`` and ``trv1_``, take the traversal unit's results.

============  ====  ====================================================================
Signal        Dir   Function
============  ====  ====================================================================
valid         in    a result is offered
ready         out   the block takes the result at an edge with valid high
record[63:0]  in    hit or miss record, carried to the launch port unchanged
group[11:0]   in    hit-group index
kind[1:0]     in    0 miss, 1 closest hit, 2 any hit, 3 intersection hit
============  ====  ====================================================================

Every kind other than 0 is a hit and is binned by ``group``. A miss goes to the miss queue and its
``group`` is not kept. ``ready`` may fall in any cycle. It falls when a bank write queue that the
port needs is full and the spare write entry is taken, when an allocation finds no free bin and no victim, when the miss queue is full,
or when both ports carry a miss in one cycle (port 1 then loses one cycle).

Order of hits. The hits of one group are taken in the order of their edges, and within one edge port
0 comes before port 1. The record at a port's head, hit or miss, waits while the other port's head
holds a record of either kind taken at an earlier edge. A hit therefore waits behind an older miss
for as long as the miss queue is full, so misses that cannot launch stop the hits of both ports. A
miss waits in the same way behind an older hit that is held. The n-th hit of a group after it is
allocated a bin (counting from 0) takes entry n of that bin, or entry c + n of a bin refilled with c
spilled records.

Same group on both ports in one cycle. Both hits join the same bin, port 0's at the lower entry. If
the group has no open bin, the pair takes one new bin (entries 0 and 1). If port 0's hit takes the
last entry of the bin, port 1's hit allocates a new bin alone and takes its entry 0.

Launch port
-----------

===================  ====  ==========================================================================
Signal               Dir   Function
===================  ====  ==========================================================================
launch_valid         out   a beat is on the port
launch_beat[1:0]     out   beat number within the wave, from 0
launch_last          out   last beat of the wave
launch_class[1:0]    out   0 hit, 1 miss, 2 ray generation, 3 raster
launch_cu[3:0]       out   compute unit that receives the wave (0 to 9)
launch_group[11:0]   out   hit group (hit and ray-generation waves), 0 otherwise
launch_lanes[7:0]    out   lane j of this beat carries a record
launch_data[511:0]   out   lane j in bits 64j+63 to 64j
launch_credit[9:0]   in    one-cycle pulse on bit n returns one wave slot of compute unit n
===================  ====  ==========================================================================

The launch port has no ready. A wave is granted only when its compute unit has a free slot, and its
beats then leave on consecutive cycles. Hit, miss and ray-generation waves have four beats. A raster
wave has one beat. ``launch_cu``, ``launch_class`` and ``launch_group`` are constant over a wave.

Hit waves. The block is built with ``BINS`` = 32, and a bin holds E = 2048 / ``BINS`` = 64
entries. It launches each 32 entries as one wave, so a bin carries two waves. The first half
launches when it is full while the second half fills, and the bin closes when the second half is
full, unless it is given up as an empty victim first (paragraph "Victims" in section "Command and
return streams"). Built at 64 bins (the other end of the design's range), a bin holds one wave of 32 entries.
Each bin has a rotation r from 0 to 7. Entry 32w + 8k + i of the bin (wave w, beat k) is in
lane (i + r) mod 8 of beat k. Equivalently lane j of beat k carries entry 32w + 8k + ((j - r) mod 8).
A new bin gets r from a three-bit counter that advances by one at every allocation, new or refill,
and starts at 0 after a core reset. Two allocations in one cycle take r and r + 1, port 0's first.
A refilled bin takes the rotation that its group had when it was spilled. A partial hit wave
(flush, idle age, or a victim that cannot spill) carries entries 0 to c - 1 in the same lanes and
masks the others. In every class the data of a masked lane is unspecified.

Miss waves. Misses are queued in their order of acceptance (port 0 first within a cycle). A miss
wave carries the next 32 misses, miss 8k + j in lane j of beat k. A miss wave is partial only at a
flush.

Ray-generation waves. A descriptor of count n and base index b gives ceil(n / 32) waves. Lane j of
beat k of wave w carries ray index b + 32w + 8k + j, as the record ``{20'd0, group, index}``. The last
wave masks the lanes beyond n.

Raster waves. Each raster descriptor is one wave of one beat with ``launch_lanes`` = 8'b0000_0011,
the descriptor in ``launch_data[127:0]`` and zero above.

Arbitration. The four classes are served by weighted round robin with the weights of the
``WEIGHTS`` register. The arbiter keeps a current class p and the number g of grants it has given p
in a row. At each grant, if p has a wave waiting and g is below p's weight, p is granted again.
Otherwise the next class after p in the order hit, miss, ray generation, raster (and round to hit)
that has a wave waiting becomes p and is granted. A weight of 0 counts as 1. A full hit bin
is not waiting while a spill read holds the banks, and a spill read kept out by hit waves for 16
cycles takes the banks before the next hit wave. A grant needs some compute unit with a free slot.
It is registered at the edge that registers the previous wave's last beat at the earliest, and two
grants are at least two cycles apart. After a core reset p is the hit class with g = 0.

Compute-unit choice. Each compute unit n has a free-slot counter. It is zero after a core reset,
takes the value written to ``SLOTS_n`` on the first write after reset, falls by one at each grant to
unit n and rises by one for each pulse on ``launch_credit[n]``. A pulse and a grant to the same unit
in one cycle leave the counter unchanged. The grant goes to the unit with the most free slots, the
lowest index on a tie. A credit pulse sampled at edge t is counted from edge t + 2, so a grant at
edge t + 2 or later sees it.

Latency. When the last hit of a wave is taken at edge t, the wave's first beat is sampled on the port
at edge t + 9 at the latest, provided that a compute unit has a free slot and no other wave is
waiting or leaving.

Throughput. With both traversal ports valid every cycle, hits from fewer groups than ``WATERMARK``
and free slots, the block takes at least 1,990 hits and launches at least 62 hit waves per 1,000
cycles, against the ideal 2,000 and 62.5. This holds for groups in random order and for ``BINS`` / 2
groups (16) in strict rotation, whose bins all fill at nearly the same time. An order chosen so that
many groups' next entries fall in one bank can fill that bank's write queue and drop ready for a few
cycles. Bank reads for waves and spills take at most four of any eight consecutive cycles, so that
bank writes are never held off for longer.

Raster descriptor port
----------------------

==================  ====  ==================================================
Signal              Dir   Function
==================  ====  ==================================================
raster_valid        in    a raster descriptor is offered
raster_desc[127:0]  in    descriptor, carried unchanged
raster_ready        out   the descriptor is taken at an edge with valid high
==================  ====  ==================================================

The block holds two descriptors, the port register included, and takes at most two in any five
cycles. Raster waves launch in their order of acceptance.

Spill and fill port
-------------------

All ``fab_`` signals are on ``fab_clk``.

====================  ====  ========================================================================
Signal                Dir   Function
====================  ====  ========================================================================
fab_req_valid         out   a request word is sent (one per edge, no ready)
fab_req_write         out   1 spill write, 0 fill read
fab_req_addr[39:0]    out   byte address, 32-byte aligned
fab_req_data[255:0]   out   spill data, 0 for a fill read
fab_req_credit        in    one pulse returns one request-word credit
fab_fill_valid        in    a fill beat is delivered (one per edge)
fab_fill_data[255:0]  in    fill data
fab_fill_credit       out   one pulse returns one fill-beat credit
====================  ====  ========================================================================

Requests. The block holds a request credit count that is zero after a fabric reset and rises by one
for each ``fab_req_credit`` pulse. Each request word takes one credit. The endpoint gives its initial
credits by pulses after the reset. The count has eight bits, so the endpoint gives the block at most
255 credits. Spill writes and fill reads are on one channel and are performed by memory in order, so
a fill of a slot never overtakes that slot's spill.

Fill beats. The endpoint may have at most four fill beats delivered and not yet credited. It starts
with four credits after a fabric reset and gains one for each ``fab_fill_credit`` pulse.

Spill images. Slot s (0 to 63) lies at ``SPILL_BASE`` + 256 s. A spill is eight write words at
addresses ``SPILL_BASE`` + 256 s + 32 k for k = 0 to 7. Word k carries row k div 2 of the bin's four
rows that hold the spilled wave, banks 4 (k mod 2) to 4 (k mod 2) + 3, bank i in bits 64 (i mod 4) + 63
to 64 (i mod 4). A fill is one read word at the slot's address, answered by eight fill beats in the
same order. The layout in memory is the block's own, and only the block reads it. Entries at and above the
spilled count hold whatever the bin held before and are unspecified.

Spill and refill order. A victim's image is written only after every write of its hits has reached
the banks. A group's spill slot stops matching in the cycle in which its refill bin is allocated, so a
later hit of that group that finds no open bin starts an empty bin. The slot is reused only after
its fill read has entered the request channel. A refill, by a hit or by a FLUSH, may be allocated
before the victim's image has finished writing, since the fill read waits in the ordered request
channel behind the image. A bin waiting for its fill is never a victim. It
launches only after all eight fill beats are written, and fill beats write only the entries below the
spilled count.

Command and return streams
--------------------------

==============  ====  ======================================================
Signal          Dir   Function
==============  ====  ======================================================
cmd_valid       in    a command word is offered
cmd_ready       out   the word is taken at an edge with valid high
cmd_last        in    last word of a packet
cmd_data[63:0]  in    command word
rsp_valid       out   a response word is offered
rsp_ready       in    the word is taken at an edge with valid high
rsp_last        out   last word of a response
rsp_data[63:0]  out   response word
==============  ====  ======================================================

Packets are taken one at a time, and every packet gets one response, in packet order. The first word
of a packet is its header, with the opcode in bits 63 to 56. The first response word is offered at
edge b + 5 at the earliest, where b is the edge that takes the packet's last word.

``cmd_ready`` is low in the cycle after each word taken, so the stream carries at most one word every
two cycles. It is also low while two responses wait whose last word has not been offered, so with
``rsp_ready`` low the block takes three packets (one response offered and two behind it), or two when
the first response has two words.

Once some ``SLOTS_n`` holds a count above 0, ``cmd_ready`` is also low while a FLUSH is pending
(paragraph "Flush") and while the ray-generation queue is full. The queue holds four descriptors
besides the one whose waves are being launched, so with no free slot five RAYGENs of count above 0
are taken before ``cmd_ready`` stays low. Until a count above 0 is written no wave can launch, so
neither condition holds ``cmd_ready`` low, and the packets that write the counts are taken behind
any FLUSH or RAYGEN sent before them.

==========  ======  ======  =====================================================  ==============
Packet      Opcode  Words   Header fields and second word                          Response words
==========  ======  ======  =====================================================  ==============
WRITE       0x01    2       address [15:0]; second word is the data                1
READ        0x02    1       address [15:0]                                         2
READ_CLEAR  0x03    1       address [15:0]; a counter is cleared as it is read     2
RAYGEN      0x04    2       group [43:32], count [15:0]; second word base [31:0]   1
FLUSH       0x05    1       none                                                   1
==========  ======  ======  =====================================================  ==============

The first response word has the request's opcode with bit 7 set in bits 63 to 56, the status in bits
55 to 48 and bits 15 to 0 of the request's header (the address, or the count of a RAYGEN) in bits 15
to 0. A READ or READ_CLEAR response always has two words, the second being the data, or 0 when the
status is not 0. A WRITE to a read-only register, a counter, an unaligned or an unmapped address
gives status 2 and changes nothing. A READ_CLEAR of a register that is not RC reads it and clears
nothing. Status 0 is done, 1 refused (a write-once register already written, or a RAYGEN that finds
the ray-generation queue full), 2 unknown address, 3 malformed packet (unknown opcode, or
``cmd_last`` on the wrong word). A malformed packet's words are dropped up to ``cmd_last`` and its
response is one word with opcode 0xFF.

A RAYGEN response is sent when the descriptor is queued. A descriptor with count 0 is answered and
gives no wave. A RAYGEN of count above 0 that finds the queue full, which can happen only before
some ``SLOTS_n`` holds a count above 0, is answered with status 1 and gives no wave.

Flush. A FLUSH takes a snapshot, in the cycle in which it is parsed, of the open bins, the spill
slots in use, the miss-queue entries and the queued ray-generation descriptors. Each snapshot bin
launches as a wave (partial if not full) and leaves the match, so a later hit of its group starts a
new bin. At 32 bins a snapshot bin whose second half is empty launches no second wave and returns to
the free list after its first wave is read. Each snapshot slot is filled into a bin and launched.
The snapshot misses launch in miss waves, which may also carry later misses in their remaining
lanes.

A FLUSH is pending (``STATUS`` bit 33) from the edge after the one that takes it until all of its
snapshot has launched, whatever other traffic arrives. Its response is queued in packet order like
any other and counts among the responses that hold ``cmd_ready`` low, so every later packet is
answered after it. The response is offered once the FLUSH stops being pending, at edge d + 4 at the
earliest if that happens at edge d. Once some ``SLOTS_n`` holds a count above 0, no other packet is
taken while a FLUSH is pending, and the next packet's header can be taken from edge d + 1.

Until some ``SLOTS_n`` holds a count above 0, no snapshot can launch and a pending FLUSH holds no
packet back. Its response then waits only until the next packet's response is queued behind it. If
that packet wrote a count above 0, the FLUSH response waits for the snapshot as above. Otherwise it
is offered at edge b + 5 at the earliest, where b is the edge that takes that packet's last word,
ahead of that packet's response. The snapshot of a FLUSH answered in this way still launches once a
count is written, and the FLUSH stays pending until it has. A FLUSH taken while another is pending
adds its snapshot to the pending one, and a RAYGEN queued while a FLUSH is pending keeps it pending
until its waves have launched.

With free slots and a memory that answers a fill within 64 fabric cycles, the FLUSH response comes
within 16 cycles for each snapshot hit or ray-generation wave, 40 cycles for each snapshot miss wave
and 128 cycles for each snapshot slot, counted from the edge at which the FLUSH is taken.

A hit that refills a spilled group in the cycle in which the FLUSH is parsed takes the slot first.
The slot then leaves the snapshot and its refill bin joins it, so the group's records still launch
exactly once and no extra bin is allocated. Records still held at an ingress when the FLUSH is
parsed (in its port register or its two skid entries, at most three a port) are not in the snapshot,
hits and misses alike, however long they have waited there. They launch later like any other record. A hit waits in the skid while
allocation is held, which lasts as long as every refill entry waits for its fill (up to the fill
latency of the memory) or no bin is free and no victim can leave.

Snapshot hit waves that are ready to launch are offered ahead of other hit waves, lowest bin first.
A snapshot bin that still waits for its fill, or a second half that waits for its bin's first wave,
holds no later wave back.

Idle age. With ``IDLE_AGE`` = A above 0, the ages of all bins advance together, once every
ceil(A / 4) cycles. A bin's age restarts at its allocation and at each hit that it takes, and an open
bin that holds entries in the wave it is filling launches them as a partial wave at the fifth advance
without a hit. Its first beat is then sampled between 4 ceil(A / 4) + 10 and 5 ceil(A / 4) + 11
cycles after the edge that takes its last hit, provided that a compute unit has a free slot and no other wave is
waiting or leaving. The launch closes the bin like a flush, so the group's next hit starts a new bin
at entry 0. A hit taken at the edge of the fifth advance joins the launching wave, which then leaves
as if that hit had filled it (paragraph "Latency").

A write of ``IDLE_AGE`` restarts no age. A bin keeps the advances it has counted and takes the
remaining ones at the new interval, so it launches between the times that the old and the new value
give. No age advances while ``IDLE_AGE`` is 0, and a bin that starts ageing then counts from the
write that switches the age on, as if its last hit were taken with that write's last word.

Victims. A victim is chosen among the open bins that have no wave waiting and are not waiting for a
fill. It is the one with the greatest age, the lowest bin on a tie, where a bin's age counts the
cycles with an allocation since its own allocation and stops at 63. At 32 bins this includes a bin
whose first wave has launched and whose second half is empty. Such a bin is given up with nothing
spilled or launched, and the next hit of its group takes entry 0 of a new bin, which has its own
rotation. The cases in which a bin is passed over are given in the design specification, section
"Spill and fill". One victim is taken at a time. An allocation that finds no free bin waits while a
wave is waiting to launch and the victim cannot spill, since that wave frees a bin.

Configuration write under traffic. A register write whose last word is taken at edge b takes effect
at edge b + 1, so a grant at edge b + 2 or later sees new weights or a new slot count, as it sees a
credit pulse sampled at edge b. A wave already granted keeps the weights and slots in force at its
grant.

Registers
---------

Addresses are byte addresses of 64-bit registers. Bits not listed read 0 and are ignored on a write.
At the built size of 32 bins ``ID`` reads 0x2001_5244, ``WATERMARK`` resets to ``BINS`` - 8, which is
24, and ``STATUS`` resets to 0x2000, with ``BINS`` free bins.

=========  ==================  ======  =======  ========================================================
Address    Name                Access  Reset    Fields
=========  ==================  ======  =======  ========================================================
0x0000     ID                  RO      (fixed)  [15:0] 0x5244, [23:16] version 1, [31:24] BINS (32)
0x0008     WEIGHTS             RW      0x1111   [3:0] hit, [7:4] miss, [11:8] ray generation,
                                                [15:12] raster
0x0010     WATERMARK           RW      24       [6:0] open bins at which the oldest partial bin spills
0x0018     IDLE_AGE            RW      0        [15:0] cycles without a hit after which a partial bin
                                                launches; 0 off
0x0020     SPILL_BASE          W1      0        [39:8] base address; [0] reads 1 once written
0x0028     STATUS              RO      0x2000   [6:0] open bins, [14:8] free bins, [22:16] slots in use,
                                                [31:24] miss-queue level, [32] fabric side ready,
                                                [33] flush pending
0x0030     LOST_RECORDS        RC      0        [31:0] records lost to fabric resets
0x0040+8n  SLOTS_n (n = 0-9)   W1      0        [7:0] slot count; [15:8] free slots now; [16] written
0x0100+    counters            RC      0        [31:0], see below
=========  ==================  ======  =======  ========================================================

W1 registers take their first write after a core reset and refuse later ones with status 1. Spilling
is off until ``SPILL_BASE`` is written, so a victim launches as a partial wave until then. No wave
goes to unit n until ``SLOTS_n`` is written, and a slot count of 0 takes the unit out of use. At
least one unit needs a count above 0, since otherwise no wave launches, and a FLUSH is then answered
only when a later packet's response is queued behind it (section "Command and return streams"). RC
registers are read by READ and read and cleared by READ_CLEAR.

The open-bin and free-bin fields of ``STATUS`` are taken from the bins as they stood at one edge,
so no bin is counted in both and the two fields add up to at most ``BINS``. A bin in the allocation
stage's prefetch of free bins counts as free. The miss-queue level counts the misses in the
128-entry register file alone, and not the up to 32 read from it into the next miss wave's staging
buffer, so with 40 misses held and no miss wave granted it reads 8.

Counters
--------

Following the per-port scheme of *Verification and Performance Evaluation Methodologies for
Open-Source SoCs on FPGA Proof-of-Concept Platforms*, section 5.2, each queue q has three saturating
32-bit counters at 0x0100 + 0x20 q: request at +0x00, stall at +0x08 and grant at +0x10. Request
counts the cycles with a request, stall those with a request and no grant, grant those with both.

=====  ===================  ======================================  =============================
q      Queue                Request                                 Grant
=====  ===================  ======================================  =============================
0      traversal port 0     trv0_valid                              trv0_valid and trv0_ready
1      traversal port 1     trv1_valid                              trv1_valid and trv1_ready
2      raster input         raster_valid                            raster_valid and raster_ready
3      command input        cmd_valid                               cmd_valid and cmd_ready
4      hit class            a hit wave waits for the arbiter        the arbiter grants it
5      miss class           a miss wave waits                       granted
6      ray generation       a ray-generation wave waits             granted
7      raster class         a raster wave waits                     granted
8      spill request        a spill word or fill read waits         it enters the request FIFO
9      fill                 a fill beat waits in the core side      the beat is written
=====  ===================  ======================================  =============================

A counter read while it counts. For the port queues (0 to 3), a READ or READ_CLEAR whose header is
taken at edge a returns the events sampled at edges up to and including a. After a READ_CLEAR the
counter holds the events sampled after edge a. The internal queues (4 to 9) follow the same rule
against their own internal events, so for them the edge a is an internal one. A register other than
a counter is returned as it stands after edge a + 1.

After a core reset the port counters count from the cycle that ends at edge 3, as the inputs that
cannot be held off are counted (section "Clocks and resets"), and a valid at edge 1 or 2 is not
counted.

Integration requirements
------------------------

* The compute units' slot logic shares the core reset, a unit discards a wave that has no last
  beat, and a unit accepts a hit wave with every lane masked (section "Clocks and resets").
* ``fab_rst_n`` also resets the memory endpoint's port logic. It cancels the endpoint's outstanding
  reads and restores both credit pools (four fill credits at the endpoint, and request credits given
  again by ``fab_req_credit`` pulses) before either side sends.
* Software writes ``SLOTS_0`` to ``SLOTS_9`` and ``SPILL_BASE`` after each core reset, with at least
  one slot count above 0.
