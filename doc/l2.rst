L2 slice test block
===================

The L2 slice is a write-back, write-allocate cache between one requester on
the core side and a memory on the memory side. It is the IHP SG13G2 test
block of delphinium-eco. The RTL is in ``tests/cases/l2/rtl`` and the smoke
test in ``tests/cases/l2/tb``. Its shape is set by parameters, and the same
RTL gives the full block (``l2``) and the reduced one (``l2_small``).

The core side runs on ``clk_core`` and the memory side on ``clk_mem``. Both
clocks enter on ports, neither is divided inside the slice, and the two are
asynchronous. The cache pipeline, the tag and data SRAMs and the core port
are in the core domain. The memory port and its controller are in the
memory domain. Two Gray-coded FIFOs join them: the command FIFO carries
write-back beats and refill commands to the memory side, and the refill
FIFO carries refill data back. A pair of synchronized level signals,
the link, tells each side whether the other is running.

A request is looked up in the tags first, and only the hit way's word is
then read or written, so each data SRAM holds one 16-bit lane of every way.
Valid, dirty and replacement bits are flip-flops, so a reset empties the
cache at once.

Ports
-----

``A`` is ``ADDR_W``, ``D`` is ``DATA_W`` and ``I`` is ``ID_W``. ``LA_W`` is
the width of a line address, ``ADDR_W - log2(DATA_W / 8 * LINE_WORDS)``.

=================== ====== ========= ============================================
Port                Dir    Width     Function
=================== ====== ========= ============================================
``clk_core``        in     1         core domain clock
``rst_core_n``      in     1         core domain reset, active low
``core_req_valid``  in     1         request valid
``core_req_ready``  out    1         request accepted when high with valid
``core_req_write``  in     1         request is a write
``core_req_addr``   in     A         byte address, the low ``log2(D / 8)`` bits ignored
``core_req_wdata``  in     D         write data
``core_req_wmask``  in     D / 8     byte enables of a write
``core_req_id``     in     I         request tag, returned with the response
``core_rsp_valid``  out    1         response valid, for one cycle
``core_rsp_id``     out    I         tag of the request answered
``core_rsp_rdata``  out    D         read data, undefined for a write
``core_online``     out    1         the slice is running and the port is open
``clk_mem``         in     1         memory domain clock
``rst_mem_n``       in     1         memory domain reset, active low
``mem_cmd_valid``   out    1         command beat valid
``mem_cmd_ready``   in     1         command beat accepted when high with valid
``mem_cmd_write``   out    1         beat of a write-back
``mem_cmd_addr``    out    LA_W      line address
``mem_cmd_wdata``   out    D         write-back word
``mem_cmd_last``    out    1         last beat of the command
``mem_rsp_valid``   in     1         refill beat valid
``mem_rsp_ready``   out    1         refill beat accepted when high with valid
``mem_rsp_rdata``   in     D         refill word
=================== ====== ========= ============================================

Every ``core_*`` port is timed on ``clk_core`` and every ``mem_*`` port on
``clk_mem``. Both resets are asynchronous inputs.

Core port
---------

A request is transferred at a rising edge of ``clk_core`` at which
``core_req_valid`` and ``core_req_ready`` are both high. ``core_req_ready``
does not depend on ``core_req_valid``. The requester may change or withdraw
a request that has not been accepted.

Every accepted request gets exactly one response, a read with its word and a
write with an acknowledge, unless a reset drops it (see `Resets`_). A
response is valid for one cycle and cannot be refused. The quickest
response, to a hit, is valid from the third edge after the accepting edge
(see `Pipeline`_). A read returns the word as left by every request for the
same line accepted before it.

Responses to requests for the same line come in the order the requests were
accepted. Requests for different lines may be answered in any order, so a
hit can overtake an earlier miss. The slice does not look at the id, and
the requester must keep ids unique among its requests in flight if it wants
to tell responses apart.

Memory port
-----------

Both channels transfer a beat at a rising edge of ``clk_mem`` at which valid
and ready are both high. Once ``mem_cmd_valid`` is high, it and every other
command signal hold until the beat is accepted. Only a memory domain reset
withdraws a command beat. The memory may change or withdraw a refill beat
that has not been accepted.

A command is either a refill or a write-back:

* a refill is one beat with ``mem_cmd_write`` low and ``mem_cmd_last`` high,
  and it is answered with ``LINE_WORDS`` beats on the refill channel, word 0
  first;
* a write-back is ``LINE_WORDS`` beats with ``mem_cmd_write`` high, the same
  ``mem_cmd_addr``, words from 0 upwards and ``mem_cmd_last`` on the last
  beat. It gets no answer.

The beats of a write-back are sent back to back as far as the memory takes
them, and no other command comes between them. The memory must treat the
commands as one ordered stream: each write-back word takes effect when its
beat is accepted, a refill returns the line as it stands after every command
accepted before it, and refills are answered in the order they were
accepted. The slice has at most ``MSHRS`` refills outstanding. It may hold
``mem_rsp_ready`` low for any time, and the memory must wait.

Pipeline
--------

A request is accepted into the lookup stage. At the accepting edge the tag
SRAMs of all ways are read at the request's set. In the next cycle the
lookup stage compares the tags with the request's tag, reads the valid and
dirty bits, and compares the line with every busy miss register (MSHR). The
first matching outcome in the table below is taken.

==== ===================================== =====================================
Case Condition                             Outcome
==== ===================================== =====================================
1    tags not read at the last edge        wait and read the tags again
2    the eviction engine is busy           wait
3    the line is in a busy MSHR            wait
4    hit, data port granted                read or write the word, leave
5    hit, data port taken                  wait
6    miss, no free MSHR                    wait
7    miss, every way of the set reserved   wait
8    miss, command FIFO lacks room         wait
9    miss                                  allocate, leave
==== ===================================== =====================================

A request is accepted only while the lookup stage is empty, so the port
takes at most one request every two cycles. A request that waits stays in
the lookup stage. Its tags are read again at every edge at which the tag
SRAMs are not written, so its decision always uses tags read at the last
edge.

A write hit writes its bytes into the word and sets the line's dirty bit. A
read hit reads the word. Every response passes two register stages after its
data SRAM access and is given at the second edge after it. Counting the
accepting edge as edge 0, a hit uses the data SRAM at edge 1 and
``core_rsp_valid`` is high from edge 3 to edge 4.

A miss allocates the next MSHR, which holds the request, its line and the
way chosen as victim. The victim is the first way at or after the set's
replacement pointer that is not reserved by a busy MSHR, preferring an
invalid one. The pointer then moves past the victim. The victim's valid and
dirty bits are cleared at the allocating edge. If the victim was valid and
dirty, the eviction engine reads its words from the data SRAM, one every
other cycle, and pushes each to the command FIFO as a write-back beat at the
second edge after its read. The refill command is pushed next, at the
allocating edge for a clean victim or after the last write-back beat
otherwise. The room checked in case 8 is ``LINE_WORDS + 1`` entries for a
dirty victim and one entry otherwise.

MSHRs are allocated and freed in order, and refill data arrives in the
order of the refill commands, so each refill beat belongs to the oldest busy
MSHR. Beat ``k`` is written to word ``k`` of the victim way. The beat of the
request's own word first takes the request's write bytes, and the request is
answered from it at the second edge after that beat is written. With the
last beat the tag is written, the line becomes valid, dirty if the request
was a write, and the MSHR is freed.

The data SRAMs have one port. In each cycle it goes to the first of:

1. the eviction engine, for its next read;
2. the refill writer, when a refill beat is waiting;
3. the lookup stage, for a hit.

The data SRAMs are read over two cycles. Their clock-to-output time at the
slow corner (8.9 ns) is close to the clock period, so the word is taken only
at the second edge after the read, and the port is given to nobody in the
cycle between. The read data then holds for two cycles, and the constraints
give that path two cycles.

The tag SRAMs are written only with the last beat of a refill. In that cycle
neither the lookup stage nor a new request can read them.

Requests that meet
------------------

The outcomes below follow from the pipeline. Each is a case of the
testbench's directed traffic.

Hit under miss
  A request for a line that is valid is served while misses are
  outstanding, and its response can come before theirs.

Second miss to a line being refilled
  Case 3 holds the request until the refill has written the tag. It then
  hits, after the earlier request to the line was answered. No second
  refill of a line is ever issued while one is outstanding.

Miss to a set with a pending refill
  The miss takes another way of the set that no busy MSHR reserves. With
  every way of the set reserved, case 7 holds it until a refill ends.

Write-back and refill of one line
  A dirty line that is evicted leaves through the command FIFO as a
  write-back. A later miss to that line pushes its refill behind the
  write-back, and the memory's ordering returns the written data.

Request to a line being evicted
  The victim is invalid from the allocating edge, so a later request for it
  misses, and case 3 does not apply because the MSHR holds the new line. It
  goes through the write-back case above.

Back-pressure from memory
  A full command FIFO holds a miss in case 8 and stops the lookup stage. A
  full refill FIFO holds ``mem_rsp_ready`` low. Hits in the lookup stage
  carry on while no miss waits in front of them.

Hit to a set that is being refilled
  The way being refilled is invalid until its last beat, so only the other
  ways can hit. A hit and a refill beat that want the data port in the same
  cycle are served beat first (case 5), and the tag write of the last beat
  makes the lookup stage read its tags again (case 1).

Request behind an eviction
  While the eviction engine reads a victim, every request waits in case 2,
  hits included, so the victim's words cannot change before they are read.

Link
----

Each side tells the other that it is up with a level signal, ``core_up``
from the core side and ``mem_up`` from the memory side. Each is taken into
the other domain through a two-flip-flop synchronizer. The two sides run a
four-phase handshake, so that both FIFOs restart empty together after either
reset. The core side holds ``core_up`` low until it has seen ``mem_up``
low, and ``mem_up`` falls only when the memory side has seen ``core_up``
low and drained, or with a memory reset, which resets the core side as
well.

Two rules keep either side from acting on a level sampled before a core
reset. The core side leaves ``DOWN`` only on a value of ``mem_up`` sampled
after it entered ``DOWN``, from its third edge there, so a low sampled
before the reset is never used. And a core reset clears ``core_up`` at once,
and with it the synchronizer of ``core_up`` in the memory domain
(``u_mem.u_core_up_sync``), straight from ``rst_core_n`` and through no
synchronizer of its own, so every core reset is seen however short it is,
and one held for the specified minimum is also handled as below.
The synchronizer's input ``core_up`` is low from the reset until the core
side has seen ``mem_up`` low again, so its release is safe. The clear
changes the synchronizer's output between ``clk_mem`` edges, so the memory
side's state machine reads it through one more flip-flop
(``u_mem.core_up``), and its state and ``mem_up`` change only at an edge.

The memory side can therefore act on a high of ``core_up`` from before a
core reset only at its first or second ``clk_mem`` edge after the reset is
asserted, and it sees the reset's low at its second edge, or its third if
the reset falls inside an edge's capture window. These edges count from the
reset's arrival at ``u_mem.u_core_up_sync``. The constraints bound the paths
from ``rst_core_n`` to it and to ``u_core_rst`` at one period, so the two
arrivals lie within one ``clk_core`` cycle at the signed-off period. A ``mem_up`` raised on such
a high rises within two ``clk_mem`` cycles of the assertion, so before
``rst_core_n`` rises, because each reset lasts at least two cycles of the
slower clock. The core side takes its first ``mem_up`` sample in ``DOWN`` no
earlier than the fifth ``clk_core`` edge after ``rst_core_n`` rises (see
`Resets`_), so it sees that high and waits for its fall. Without the clear,
a memory side in ``IDLE`` that had taken the high into its synchronizer could
go to ``RUN`` on it after the reset, let the restarted core side run and push
a miss, then see the reset's low, drain, empty the command FIFO and go back
to ``RUN`` with ``mem_up`` low for a single ``clk_mem`` cycle. A core side on
a slower clock would miss that low and wait for the refill for ever. The
wait in ``DOWN`` adds nothing after a reset, because the core side's two
reset synchronizers hold it in reset for four edges after ``rst_core_n``
rises and its synchronizer of ``mem_up`` samples at those edges.

Core side states:

=========== =========== ===================================== ==========
State       ``core_up`` Next                                  Port open
=========== =========== ===================================== ==========
``DOWN``    0           ``UP_WAIT`` once ``mem_up`` is low,   no
                        from the third edge in ``DOWN``
``UP_WAIT`` 1           ``RUN`` once ``mem_up`` is high       no
``RUN``     1           ``DOWN`` if ``mem_up`` falls          yes
=========== =========== ===================================== ==========

Memory side states:

=========== ========== ============================================== =============
State       ``mem_up`` Next                                           Commands sent
=========== ========== ============================================== =============
``IDLE``    0          ``RUN`` once ``core_up`` is high               no
``RUN``     1          ``DRAIN`` if ``core_up`` falls                 yes
``DRAIN``   1          ``IDLE`` once nothing is started or owed       rest of a started write-back
=========== ========== ============================================== =============

Either domain's reset puts the core side in ``DOWN``, and a memory reset
puts the memory side in ``IDLE``. Outside ``RUN`` the core side holds its
cache state and its MSHRs clear.

A FIFO is emptied by its reader, which moves its read pointer onto the write
pointer as it sees it. The core side empties the refill FIFO outside
``RUN``, and the memory side empties the command FIFO in ``IDLE``. A
writer's pointer is reset only by a memory reset, which resets both sides
at once. A pointer therefore only ever steps by one Gray code while the
other side reads it, and it jumps only while that side ignores it. A core
reset reaches the logic that pushes into the command FIFO and pops and
flushes the refill FIFO only at a ``clk_core`` edge, and the output of
``u_ctrl_rst_sync`` closes those ports itself at that edge, so the pointers
that the reset leaves alone never take a push, pop or flush in part. The
gate is needed because the controller's clear settles only after the next
edge at the slow corner, through the reset tree and the allocate logic. The
synchronizer that brings ``mem_up`` into the core domain is reset only by a
memory reset as well, so that it never shows a low that the memory side did
not send. The wait in ``DOWN`` covers the same case.

Until the memory side sees a core reset, it may still start a command that
is whole in the command FIFO, which the core side pushed before the reset
reached its controller. In ``DRAIN`` the memory side keeps a beat that it already presents until the memory takes
it, and sends the rest of a write-back that it has started, but starts
nothing new. It accepts and discards the refill beats owed for every refill
accepted by the memory. It starts a write-back only when all of its beats
are in the command FIFO, so a started write-back can always be finished.
The words stay in the FIFO's storage, which no reset clears, while the
core side is held clear.

Resets
------

Both reset inputs are asserted asynchronously and released through
two-flip-flop reset synchronizers. ``rst_core_n`` resets the core domain.
``rst_mem_n`` resets the memory domain and, through a synchronizer of its
own in the core domain, the core domain as well. Each reset must be held for
at least two cycles of the slower clock.

A memory reset clears both sides at once. A core reset clears ``core_up``
at once, which closes the core port, and reaches the rest of the core side
through a second two-flip-flop synchronizer (``u_ctrl_rst_sync``). The core
side therefore takes a core reset at the second ``clk_core`` edge after
``rst_core_n`` falls, or the third if it falls inside an edge's capture
window, and leaves it at the fourth edge after ``rst_core_n`` rises. Until
the reset takes hold the controller runs on, and it can take in a request
that the closed port refuses, which the reset then clears with the rest.

A core reset alone clears the core side: the valid, dirty and
replacement bits, the MSHRs, the eviction engine, the lookup stage and any
response not yet given. ``core_online`` falls, and every request accepted
and not yet answered is dropped without a response. Dirty data in the cache
is lost, and so are write-backs that the memory side has not started. The
memory side drains as described under `Link`_, so the memory sees only
whole commands and gets every refill beat that it owes taken. Refill beats
that reach the refill FIFO are discarded by the core side.
``core_req_ready`` and ``core_online`` rise together once the memory side
has drained and both sides have passed through the handshake.

A memory reset alone clears the memory side and the core side at once. A
beat presented on the command channel is withdrawn and a write-back may be
cut short. The memory must forget every command accepted before the reset,
since it is reset by the same signal. The core side is cleared as for a
core reset.

In either case the slice restarts empty, and the requester learns of it
from ``core_online``. A request presented in the first cycle after a reset
ends waits for ``core_req_ready``. No port accepts a transfer while the
logic behind it is in reset: ``core_req_ready`` and ``core_online`` are low
outside ``RUN`` of the core side and from the assertion of either reset,
and ``mem_cmd_valid`` and ``mem_rsp_ready`` are low during a memory reset
and in ``IDLE``. In ``DRAIN`` ``mem_rsp_ready`` is high throughout, and
every beat taken there is discarded.

Crossings
---------

Every signal that crosses between the domains is listed below. Each passes
a two-flip-flop synchronizer or is a FIFO word that is read only after the
pointer that covers it has passed one. The path from the source register to
the first flip-flop of the destination is bounded with ``set_max_delay
-datapath_only`` at the smaller of the two clock periods. For a Gray pointer
the bound keeps the skew between its bits under one period of the writing
clock, so the reader sees either the old or the new code. For a FIFO word it
makes the word settle before the pointer that covers it is seen.

============================== ============ ============ ===============================
Signal                         From         To           Mechanism
============================== ============ ============ ===============================
``u_cmd_fifo.wr_gray_q``       ``clk_core`` ``clk_mem``  Gray pointer, ``u_cmd_fifo.u_wr_sync``
``u_cmd_fifo.rd_gray_q``       ``clk_mem``  ``clk_core`` Gray pointer, ``u_cmd_fifo.u_rd_sync``
``u_cmd_fifo.mem_q``           ``clk_core`` ``clk_mem``  FIFO word, taken by ``u_mem`` on a pop
``u_rsp_fifo.wr_gray_q``       ``clk_mem``  ``clk_core`` Gray pointer, ``u_rsp_fifo.u_wr_sync``
``u_rsp_fifo.rd_gray_q``       ``clk_core`` ``clk_mem``  Gray pointer, ``u_rsp_fifo.u_rd_sync``
``u_rsp_fifo.mem_q``           ``clk_mem``  ``clk_core`` FIFO word, taken into ``u_ctrl.rf_data_q`` on a pop
``u_ctrl.core_up_q``           ``clk_core`` ``clk_mem``  level, ``u_mem.u_core_up_sync``
``u_mem.mem_up_q``             ``clk_mem``  ``clk_core`` level, ``u_ctrl.u_mem_up_sync``
``rst_core_n``                 port         ``clk_core`` reset synchronizer ``u_core_rst``
``rst_mem_n``                  port         ``clk_mem``  reset synchronizer ``u_mem_rst``
``rst_mem_n``                  port         ``clk_core`` reset synchronizer ``u_core_mem_rst``
``rst_core_n``                 port         ``clk_mem``  clears ``u_mem.u_core_up_sync``, read through ``u_mem.core_up`` (see `Link`_)
============================== ============ ============ ===============================

The memory side reads the head word of the command FIFO only while the
synchronized write pointer shows it, to decide whether a write-back may
start. Each synchronizer's first flip-flop (``meta_q``) feeds only its
second (``q``). The raw reset ports reach only the asynchronous clear pins
of the reset synchronizers and, for ``rst_core_n``, of
``u_mem.u_core_up_sync``. In the core domain the output of ``u_core_rst``
clears ``u_ctrl.core_up_q`` and feeds ``u_ctrl_rst_sync``, and that
synchronizer's output and ``u_core_mem_rst``'s clear every other flip-flop
of the domain that has a reset. In the memory domain ``u_mem_rst`` clears
every flip-flop that has a reset.

A flip-flop that a reset leaves alone never samples a signal that the
reset's assertion changes between edges, with two exceptions. A core reset
changes the input of two synchronizer stages, each of which takes one bit
and is right with either value: ``u_ctrl_rst_sync.meta_q``, behind
``u_core_rst``, and ``u_mem.core_up``, behind ``u_mem.u_core_up_sync``. A
memory reset changes the inputs of the flip-flops that have no reset and of
the SRAMs, whose contents are all written again before they are read after
a reset: the lookup stage's request, the MSHRs' fields, the eviction
engine's counters and tags, the refill and response data registers, the
memory side's command registers and the storage of both FIFOs.

Modes
-----

The slice has one mode. The SRAMs' BIST ports are tied off.

Timing exceptions
-----------------

The constraints rely on the names below, which hold after flat synthesis. In
the reduced configuration every name has the prefix ``u_l2.``.

=============================== ===============================================
Object                          Name in the synthesized netlist
=============================== ===============================================
tag SRAMs                       ``g_tag[w].u_tag.g_macro.u_macro``
data SRAMs                      ``g_data[l].u_data.g_macro.u_macro``
read data registers             ``u_ctrl.core_rsp_rdata``
command FIFO storage            ``u_cmd_fifo.mem_q``
Gray pointers                   ``u_cmd_fifo.wr_gray_q``, ``u_cmd_fifo.rd_gray_q``, ``u_rsp_fifo.wr_gray_q``, ``u_rsp_fifo.rd_gray_q``
link levels                     ``u_ctrl.core_up_q``, ``u_mem.mem_up_q``
synchronizers                   ``*.u_*_sync.meta_q``, ``*.u_*_sync.q``
reset synchronizers             ``u_core_rst``, ``u_core_mem_rst``, ``u_mem_rst``
=============================== ===============================================

Paths from the data SRAMs are two-cycle paths for setup, with the hold check
kept at the launch edge. They end at ``u_ctrl.core_rsp_rdata`` and, through
the push multiplexer, at ``u_cmd_fifo.mem_q``. An assertion in ``l2_ctrl``
fails any simulation in which a data SRAM is accessed in the cycle after a
read, and the testbench's data SRAM models return a scrambled word in that
cycle.

The reset ports are asynchronous and reach only reset synchronizers and
``u_mem.u_core_up_sync``, and every path from them is bounded like a
crossing, including those through a clear pin to ``u_ctrl_rst_sync`` and to
``u_mem.core_up``, since both stages take either value. The paths from
``u_ctrl_rst_sync`` through its gate to the FIFOs' pointers and storage are
ordinary ``clk_core`` paths, which must meet at every corner and which
``make l2-reset-gate`` lists on their own. Every
crossing in `Crossings`_ is bounded as described there, and the two clocks
are otherwise asynchronous. The top bit of a Gray pointer equals the top bit
of its binary count, and synthesis may keep one flip-flop for both (for
example ``u_rsp_fifo.rd_bin_q[3]``), so the pointer crossings are best
named by the synchronizers' first flip-flops (``*.u_wr_sync.meta_q``,
``*.u_rd_sync.meta_q``).

Parameters
----------

=================== ====== ======= ==============================================
Parameter           Full   Reduced Meaning
=================== ====== ======= ==============================================
``ADDR_W``          32     16      byte address bits
``DATA_W``          64     16      word bits, at both ports
``LINE_WORDS``      4      4       words per line
``WAYS``            4      1       ways per set
``SETS``            256    64      sets
``ID_W``            4      2       request id bits
``MSHRS``           8      1       misses outstanding, a power of two
``FIFO_DEPTH``      8      8       entries of each FIFO, a power of two
``TAG_RAM_DEPTH``   256    1024    words of a tag SRAM
``TAG_RAM_WIDTH``   48     8       bits of a tag SRAM
``DATA_RAM_DEPTH``  4096   1024    words of a data SRAM
``DATA_RAM_WIDTH``  16     16      bits of a data SRAM
=================== ====== ======= ==============================================

``l2_ram`` maps a depth and width to the installed macro of that shape and
stops elaboration for any other. The reduced top ``l2_small`` has the same
ports, with addresses of 16 bits, words of 16 bits and ids of 2 bits.

Sizes
-----

A line is ``LINE_WORDS * DATA_W / 8`` bytes, 32 in the full block. The full
block holds 4 ways of 256 sets, 32 KiB. A byte address splits into 3 bits of
byte offset, 2 bits of word, 8 bits of set and a tag of 32 - 13 = 19 bits,
so a line address has 27 bits.

Each way has one ``RM_IHPSG13_1P_256x48`` for its tags, of which 19 bits are
used. The data SRAMs hold one 16-bit lane each of every way, so each
``RM_IHPSG13_1P_4096x16`` holds 4 ways x 256 sets x 4 words = 4,096 entries,
and four of them make a 64-bit word. Reading one way after the tag lookup
needs no way multiplexer. The four data SRAMs hold the same 32 KiB as four
``RM_IHPSG13_1P_1024x64``, in 257,609 um2 each against 263,946 um2, and are
416.64 um wide instead of 784.48 um. The 8 macros cover 4 x 257,609 + 4 x
70,850 = 1,313,836 um2.

The reduced block has one ``RM_IHPSG13_1P_1024x8`` for its 7-bit tags and
one ``RM_IHPSG13_1P_1024x16`` for its data, of which it uses 64 and 256
words.

The command FIFO must hold a whole write-back and its refill command,
``LINE_WORDS + 1 = 5`` entries, for case 8 to pass, so it has 8. The refill
FIFO has 8 entries, two lines. ``MSHRS`` is twice ``WAYS``, so misses to
other sets go on while every way of one set is reserved.

The valid and dirty bits take 2 x 4 x 256 = 2,048 flip-flops and the
replacement pointers 256 x 2 = 512.

Cell counts
-----------

Both configurations were synthesized by Yosys (``synth -flatten``,
``dfflibmap`` and ``abc`` to the typical Liberty of ``sg13g2_stdcell``), with
the macros as black boxes, at commit ``ab7e017``. The counts include the
macros and no buffers.

================ ========= ============ ========= ===============
Configuration    Cells     Flip-flops   Macros    Cell area
================ ========= ============ ========= ===============
``l2``           22,748    5,317        8         462,392 um2
``l2_small``     3,125     803          2         65,833 um2
================ ========= ============ ========= ===============

Cell area leaves out the macros. The full block is 9% below the 25,000 cells
planned, and the reduced block 4% above its 3,000. No logic was added or
removed to reach either figure. The mapping varies by a few percent from one
run to the next: the same command at ``e181688``, which lacked only the
link's two-edge wait and one gate, gave 23,646 and 3,186 cells. The stock
flow's own synthesis gives the counts that the flow records.

Smoke test
----------

``tests/cases/l2/tb/run_smoke.sh BUILD_DIR`` (``make l2-smoke``) lints both
tops and builds ``l2_tb`` (full) and ``l2_small_tb`` (reduced) with
Verilator and ``L2_WHITEBOX`` defined, and runs each with four seeds. It then
builds ``l2_tb`` without it, as sign-off's bench, and runs it once with
drifting clocks and once with ``+fixed_clocks``, both at ``+period_ns=11.6``.
It fails unless every run ends with ``BENCH PASS`` and prints no error.

With ``L2_WHITEBOX`` the bench also reads the slice's internals: it counts
events and requires each, takes the expected command stream from the
misses as they allocate, checks that the core side never runs while the
memory side is outside ``RUN``, runs the three cases of `Link`_ that
need the link's state, and runs the reset landings below on a second copy of
the slice. Without it the bench sees only the ports and also
runs on a netlist. ``+period_ns`` sets the core clock and the starting
memory clock (1.3 times slower), ``+fixed_clocks`` holds both at that period
and leaves out the cases that change the clocks, and ``+seed`` reseeds the
random draws.

Both benches include ``l2_bench.svh``. The bench drives the core port, and
its memory on the memory port adds random back-pressure on commands and
random gaps and delays on refill beats. Both clock periods follow a random
walk between 4 and 30 ns, changing every 400 to 800 ns, so their ratio
drifts through the run.

The reference model keeps the expected word of every address, updated at
the edge that accepts each write. A read's expected word is taken at the edge
that accepts it, which is exact because requests for one line are served in
order. Every response is checked against its id, every read against its
word, and no response may overtake an earlier request for the same line.
After a reset the reference restarts from the memory's contents once
``core_online`` rises. The memory checks the memory port's rules: a held
beat does not change, write-back beats are whole and in order, a refill is
not sent inside a write-back, and no more than ``MSHRS`` refills are owed.

The memory also checks every command against the stream that the core side
pushed, taken from the misses as they allocate: the line and kind of each
refill and write-back, and each write-back word against the reference's
word at the eviction. A command that the core side never sent, such as one
read from a FIFO entry that was never written, fails the bench. From the
fifth ``clk_mem`` edge after a core reset until ``core_online`` rises, no
new command may start. ``core_online`` must never be high while the memory
side is outside ``RUN``.

The traffic runs in this order:

1. directed cases for each row of `Requests that meet`_: a hit under a slow
   miss, which must be served while the miss is outstanding, then 80 more
   hits while the refill of the same set arrives (another set in the reduced
   block, which has one way), a read and a write behind a miss to the same
   line, more misses to one set than it has ways, a full set of dirty lines
   evicted and read back both after the write-back and right behind it, and
   a command channel held off for 300 cycles;
2. a slow core clock (30 ns) against a fast memory clock (4 ns), which fills
   the refill FIFO, a core reset while refills are owed, and a core reset
   while the memory holds off a started write-back with its refill queued
   behind it;
3. the cases that the protocol model found (see `Resets`_): a core reset
   just after the memory took a refill command, with ``clk_mem`` six times
   slower than ``clk_core``, and a memory reset in the same place with the
   ratio reversed; both resets released core first and memory first, with
   ``clk_core`` six times faster, after which the slice must be up within
   50 ``clk_mem`` cycles; a second core reset while the link is coming up,
   after ``core_up`` has risen and before the core side runs; a core reset
   in the first ``clk_mem`` cycle after ``core_up`` rises, and after
   ``core_online`` rises, with ``clk_mem`` three times faster, each
   followed by a miss that must be answered; and the hang described under
   `Link`_, driven edge by edge: the bench holds ``clk_mem`` low between
   single edges so that the memory side takes ``core_up`` high, sees a core
   reset only after it, and is then clocked fast;
4. with ``L2_WHITEBOX``, six rounds of the reset landings below;
5. six rounds of random traffic, each with a reset of one domain, alternately
   the core and the memory, asserted while a miss is outstanding, and a read
   back of every word written;
6. random traffic with no gaps and heavy back-pressure, and again with
   light back-pressure.

Random traffic draws 90% of its addresses from 7 lines in each of 3 sets,
so hits, misses and evictions all occur, and the rest from the whole address
space. A waiting request is drawn again in every cycle, which tests that
the port may be changed before it is accepted.

Each reset is asserted and released between clock edges and lasts 2.5 to 5.5
periods of the slower clock. A read is presented in the first core cycle
after it ends and must be accepted. The slice must be back within 100
periods of the slower clock, plus the time that the memory may take to
deliver the refill beats still owed. From the second edge of a reset on,
the bench checks that ``core_req_ready`` and ``core_online`` are low during
either reset, and ``mem_cmd_valid`` and ``mem_rsp_ready`` during a memory
reset.

With ``L2_WHITEBOX`` the bench prints its event counts as ``FIGURE`` lines
and fails if an event is missing: hits, hits under a miss, misses,
evictions, each wait of the lookup stage that the configuration can reach, a
full refill FIFO, a stalled command, a drain that discards refill beats,
three resets of each domain and six landings of each case. Without it the bench requires three resets of
each domain and a dropped request.

Reset landings
~~~~~~~~~~~~~~

With ``L2_WHITEBOX`` each bench holds a second copy of the slice, the
shadow, on the same inputs. A landing asserts a reset in the slice 0.1 ns
before a chosen clock edge and in the shadow 0.1 ns after it, so at that edge
every flip-flop and SRAM word that the reset leaves alone takes its new
value in the slice and its old value in the shadow. Each bit in which the
copies then differ is set in the slice to either value at random, as a
flip-flop that samples a changing input may resolve, and the shadow takes
the slice's state. From then on both copies must drive the same outputs at
every edge of either clock. A state element missing from the bench's list
(``l2_state.svh``) leaves the copies apart and fails the bench, and a listed
element that the design lacks stops the build.

Before any bench is built, ``tests/cases/l2/tb/check_state_list.py``
elaborates both tops with ``verilator --json-only`` and compares the
variables written in every clocked block below the ``l2`` instance with the
list, so that a flip-flop added without an entry fails even if it never
reaches a port. It also fails on an entry that names no such variable, on
SRAM model state that the model's own landing code leaves out, and on any
Verilator output that it cannot read.

The reset is held for 2.5 to 5.5 periods of the slower clock while random
traffic goes on. The slice must be online again within the bound given
above, measured from the release, and every word written after that is read
back. Each case runs six times, twice each with the drifting clocks, with
``clk_core`` at 5 ns against ``clk_mem`` at 30 ns, and the reverse. The
flush case always has the faster memory clock (30 against 5 ns, or 12
against 4 ns), because only then does the refill FIFO hold more than one
word. ``+landing=NAME`` runs one case alone.

================================ ====== ============ ==========================================
Case                             Reset  Edge         Condition just before the edge
================================ ====== ============ ==========================================
``core_reset_mem_run``           core   ``clk_mem``  memory side in ``RUN``
``core_reset_mem_start``         core   ``clk_mem``  memory side in ``IDLE`` after a core reset,
                                                     with ``core_up`` about to reach
                                                     ``u_mem.u_core_up_sync.q``, at it, or at
                                                     ``u_mem.core_up``, in turn
``core_reset_refill_push``       core   ``clk_core`` a refill command pushed
``core_reset_write_back_push``   core   ``clk_core`` a write-back beat pushed
``core_reset_refill_pop``        core   ``clk_core`` a refill word popped
``core_reset_refill_flush``      core   ``clk_core`` core side in ``RUN``, and a flush would drop
                                                     a word that a pop keeps
``memory_reset_core_edge``       memory ``clk_core`` a command pushed, a refill word popped or a
                                                     data SRAM written, in turn
``memory_reset_mem_edge``        memory ``clk_mem``  a command popped or a refill beat pushed,
                                                     in turn
================================ ====== ============ ==========================================

On the RTL of commit ``2e12c70``, before the reset crossings were mended,
and with the list cut to that RTL's flip-flops, every run of both benches
with seeds 1 to 8 fails. The memory side is left in ``IDLE`` with ``mem_up``
high, or the restarted slice is sent a refill of a line from before the
reset. Run alone there, each core reset case fails on some of those seeds
of ``l2_tb``, and each but the pop case on some of ``l2_small_tb``. The two
memory reset cases pass on both RTLs, since the mend left the memory reset
as it was.

Planted faults
~~~~~~~~~~~~~~

``tests/cases/l2/tb/plant_faults.py BUILD_DIR`` (``make l2-faults``) plants
each fault below in a copy of the RTL, builds the full bench with
``L2_WHITEBOX`` and runs it with seeds 1 and 2. The last row changes no RTL
and runs the bench's self-test of its order check. The script fails unless
the bench fails on both seeds of every fault. At commit ``ebed08c`` every
fault was caught on both seeds, in 12.6 minutes on a loaded machine
(``build/l2-faults``).

=================================== ==================================================
Fault                               First failure on seed 1
=================================== ==================================================
refill ignores the request's bytes  read returns the memory's word, not the written one
no wait on a busy line              read returns a word older than a write before it
victim never written back           read after eviction returns the memory's old word
lookup on tags read before a write  read returns a stale word
write-back word taken a cycle early write-back word differs from the reference
refill write right after a read     assertion: data SRAM accessed after a read
write-back started while partial    write-back beats of two lines interleaved
drain ends with beats owed          read returns a wrong word
command FIFO not emptied when idle  refill of a line that the core side never sent
drain abandons a started write-back request never answered
core_up sync kept through reset     memory command started after a core reset was seen
command replaced before accepted    memory command changed before it was accepted
write-back last beat one word early write-back with a wrong last beat
design default differs from bench   bench parameters differ from the design
command writer reset by core reset  refill of a line that the core side never sent
response shown with a later id      response overtook an earlier one on its line
=================================== ==================================================

The command FIFO's writer reset by the core reset at once (``link_rst_n``)
is caught, as a refill that the core side never sent. Three faults are not
caught on seeds 1 to 4 with the reset landings. The reset of the refill
FIFO's read pointer by the core reset, at once or when it reaches the
controller, in place of the memory reset, is harmless because the core side
empties that FIFO before it runs again and discards whatever the memory side
pushed meanwhile. The reset of the command FIFO's write pointer by the core
reset when it reaches the controller is harmless because the memory side's
last decision to start a command before it sees the reset uses a pointer
sampled no later than the reset's arrival, while the controller takes the
reset at its second ``clk_core`` edge or later, and the memory side empties
the FIFO in ``IDLE``. This needs the arrivals of ``rst_core_n`` in the two
domains to lie within one ``clk_core`` cycle, as under `Link`_. The reset of
the synchronizer of ``mem_up`` by the core reset, either way, is harmless
because the core side takes no value from it until its third edge in
``DOWN``, when it holds samples taken after the reset.

No single fault of the RTL was found that makes a response overtake an
earlier request for the same line before a data check fails, so that check
is tested by the bench itself: with ``+overtake_selftest`` it shows the
response to the earlier of two reads of one line with the later one's id,
and the check must fire.

Lint
----

``verilator --lint-only -Wall`` with ``tests/cases/l2/rtl/lint.vlt`` is clean
for both tops. The configuration gives the reason for each waiver.

Model checking
--------------

The link, the memory port and the cache pipeline are checked by two Murphi
models in ``tests/cases/l2/model``. ``make model`` builds each verifier with
rumur, compiles it with ``cc -O2 -mcx16`` and runs it with two threads. A
model fails on a violated property, on a log without a verdict and after
five minutes. The target is not part of CI.

``l2_messages.m`` holds the core port, both FIFOs with their Gray pointers
and storage, the link state machines, the memory side's command and refill
handling, and a memory that serves one ordered stream. Each domain moves by
whole clock edges, and the edges of the two domains interleave freely, so
every clock ratio is covered. Every crossing passes its two-flip-flop
synchronizer stage by stage. At the first edge after a change each bit may
be caught old or new, so a pointer that jumps can be caught as a code that
it never held. A reset input is asserted between two edges and held for two
edges of both clocks, and each domain leaves its reset two edges of its own
clock after the input is released, as its reset synchronizer does. A core
reset clears ``core_up`` and closes the port at once, and the rest of the
core side runs on until the reset reaches it at the second or third
``clk_core`` edge through ``u_ctrl_rst_sync``. The memory side's state
machine reads ``core_up`` through ``u_mem.core_up``. The cache is reduced to
its messages: a lookup is one step, and the eviction and the refill take one
step per beat.

``l2_pipeline.m`` follows the core domain cycle by cycle, one rule per edge
of ``clk_core``. It has the decision table, the data port priority with the
idle cycle after each read, the eviction engine's read, wait and push
stages, the refill writer's beat register, both response stages and the tag
write that blocks tag reads. Behind the FIFOs is an in-order memory whose
acceptance and delivery times are free. It has no resets.

===================== ================ ================
Size                  ``l2_messages``  ``l2_pipeline``
===================== ================ ================
sets                  1                1
ways                  1                2
lines of the set      2                3
words per line        2                2
MSHRs                 1                2
requests in flight    1                2
command FIFO entries  4                3
refill FIFO entries   2                2
resets per run        1, either domain none
===================== ================ ================

The models check the following, each where its part is modelled:

* ownership: a line is valid in one way at most, a line held by an MSHR is
  not valid, a way is reserved by one MSHR at most, and a line has one
  refill outstanding at most;
* data: every read returns the word of the last write answered before it,
  including a line refilled after its own write-back;
* order: no response overtakes an earlier request for its line, no refill
  overtakes a write-back of its line, and the memory sees whole write-backs
  with their beats in order and no refill inside one;
* unexpected messages: a FIFO entry read that was never written or was
  already read or flushed, a refill beat with no MSHR waiting, a refill
  beat that the memory side does not owe, a response to a request not in
  flight, a FIFO overflow, two command pushes at one edge, and the data
  port used in the cycle after a read;
* deadlock: no state without a move, and from every state every request in
  flight can be answered and the link can come up, with the requester quiet
  and the memory serving.

Modelling decisions
~~~~~~~~~~~~~~~~~~~

A write takes effect when its response is given, at the edge that loads
``core_rsp_valid``, and the reference word is updated there. After a reset
the reference restarts from the memory's contents when the core side enters
``RUN``, so dirty data lost in a core reset passes, while a replayed or
partial command fails. The memory forgets its contents in a memory reset.
Only word 0 of a line carries a value that changes, and word 1 always holds
zero. Both beats, their order and the position of the request's own word
are still modelled. The pipeline model sees exact FIFO counts, because a
lagging synchronized count only delays a step and the memory's free timing
covers that. Until a core reset reaches the controller no answer leaves the
core side and no new lookup reads the cache, so the message model forgets
the data of the request in flight and the cache contents that no step can
still send to the memory.

Left out are more than one set, byte masks, FIFOs of eight entries and, in
the message model, more than one request in flight and the request that the
lookup stage can still take while a core reset closes the port. Two resets
in one run, and cases 6 and 7 of the decision table, which need three
requests in flight, take the models close to the time limit. They were
checked in separate runs (see `Results`_) and are left out of ``make
model``. With two resets the proof of the two progress properties alone
would take the message model past the limit, so that run checks the
invariants and deadlock only.

Results
~~~~~~~

The runs below were made with the commands of ``make model``, of
``l2_messages.m`` at commit ``b3d3e0f`` and of ``l2_pipeline.m`` at commit
``deaf08a``, which is unchanged since. The runs with two resets and with
three requests used copies of the same models with ``RESETS`` set to 2 and
the progress properties removed, and with ``IDS`` set to 3.

============================== ============ ============ ========== =================
Model                          States       Rules fired  Time       Result
============================== ============ ============ ========== =================
``l2_messages``                1,100,997    7,513,455    93 s       pass
``l2_messages``, 2 resets      3,409,368    23,404,957   93 s       pass, no progress
``l2_pipeline``                815,936      2,443,811    32 s       pass
``l2_pipeline``, 3 requests    2,241,296    21,142,931   261 s      pass
============================== ============ ============ ========== =================

Each model was also run on copies with one fault planted, and each fault
below was caught.

============================================ =================================================
Fault                                        Failure
============================================ =================================================
no wait on a busy line (case 3)              a line gets a second refill
no wait behind the eviction (case 2)         data port used in the cycle after a read
tags read at the edge that writes them       decision on a tag that was not read
reserved way taken as victim                 a way reserved by two MSHRs
room of one entry for a dirty victim         command FIFO overflow
refill beats given to the youngest MSHR      a line held by an MSHR is valid
write bytes not merged into the own beat     a read returns an old word
write-back started before all beats are in   FIFO entry read that was never written
refill pushed before the victim's write-back eviction clobbers the refilled line
no clear of ``u_mem.u_core_up_sync``         a miss is never answered
state machine reads ``u_mem.u_core_up_sync`` refill beat with no MSHR waiting
core reset held for two ``clk_core`` edges   a miss is never answered
controller reset at once, no ``DOWN`` wait   a miss is never answered
============================================ =================================================

In the model every register changes whole at a step, and only a
synchronizer stage may take a changing input, so the model cannot show the
two faults that the controller's reset synchronizer and ``u_mem.core_up``
mend. With the controller cleared at once by a core reset and the wait in
``DOWN``, as before the mend, it passes (794,881 states). A copy in which a
core reset cuts a push, with the command FIFO's binary count kept apart from
its Gray pointer and each bit of either taking the old or the new value,
fails with a command FIFO overflow. A copy with the direct read, in which a
core reset inside an edge's capture window lets the state and ``mem_up``
flip-flops each take the old or the new ``core_up``, leaves the memory side
in ``IDLE`` with ``mem_up`` high, and the link never comes up.

Findings
~~~~~~~~

No counterexample was found in the cache pipeline. Every finding concerns
the link and the resets, and each changed the design described under
`Link`_ and `Resets`_. Each counterexample is a directed case of the smoke
test, named after it.

Command pointer cleared by a core reset
  After a refill command has been sent, a core reset clears the command
  FIFO's write pointer while the memory side is still in ``RUN``. Its
  synchronized pointer reads as seven entries one cycle before it leaves
  ``RUN``, and it sends an entry that was never written. A memory reset does
  the same to the refill FIFO. No core reset clears a FIFO pointer, and a
  reader flushes its FIFO while its side is down. With the rules of the last
  finding in place, a copy of the model of ``2e12c70`` in which the core
  reset clears both of the core side's pointers passed as well (2,617,946
  states, 257 s), because the memory side leaves ``RUN`` before the jump
  reaches it. The same copy of the current model did not finish its
  progress check within 300 s (4.64 million states, no invariant or
  deadlock error), so it is not a pass.
  Cases ``model_reset_after_command(0)`` and ``model_reset_after_command(1)``.

``mem_up`` synchronizer cleared by a core reset
  The core side sees the memory side down at once and restarts before the
  memory side has drained. The synchronizer is reset by the memory reset
  only. Case ``model_reset_after_command(0)``.

Link deadlock at power-on or after a memory reset
  The core side raises ``core_up`` again before the memory side has seen it
  low, and each then waits for the other for ever. A memory reset resets the
  core domain too, and the memory side has no waiting state. Cases
  ``model_release_order(0)`` and ``model_release_order(1)``.

Core reset during start-up
  The memory side enters ``RUN`` on a ``core_up`` high from before a core
  reset, and later again while the core side's pointer clear is still
  crossing. Case ``model_reset_in_start_up``.

Core reset just after ``core_up`` rises
  The memory side has taken the high of ``core_up`` into its synchronizer
  when a core reset comes. It acts on that high and goes to ``RUN``, while
  the core side, which sampled ``mem_up`` low before that, leaves ``DOWN``
  and runs. The memory side then sees the reset's low, drains, flushes the
  new miss's refill and returns to ``RUN`` with ``mem_up`` low for one
  ``clk_mem`` cycle, which a slower core side misses, so the miss is never
  answered. The core reset clears the memory side's ``core_up``
  synchronizer, so that the memory side can act on a high from before the
  reset only at its first or second ``clk_mem`` edge, within the reset. The
  core side's two reset synchronizers hold it in reset for four edges after
  ``rst_core_n`` rises, so the ``mem_up`` that it then acts on was sampled
  after the memory side answered. Without the clear the model still hangs,
  and so it does with a core reset held for two ``clk_core`` edges alone.
  Cases ``model_reset_at_link_up(0)``,
  ``model_reset_at_link_up(1)`` and ``model_stale_core_up``.

Floorplan and flow
------------------

The block goes through the platform's stock flow (OpenROAD flow scripts,
platform ``ihp-sg13g2``) with every repair step on. Sizing and buffering
carry it alone, since the library has one threshold voltage. The settings
are in ``tests/cases/l2/flow``, and ``make l2-flow`` runs them (``make
l2-small-flow`` for the reduced block). The flow reads the one mode's
constraints, ``func.sdc``, which sign-off reads too.

The SRAMs stand in two rows along the top and bottom edges of the core, each
turned so that its pins, which all lie on one edge, face the logic in the
middle. The top row is filled from the left and the bottom row from the
right, in name order, so that each 618 um tall data macro faces a 119 um
tall tag macro across the core and the logic between them has about 645 um
of height. The ports stand on the left edge (core side) and the right edge
(memory side), between the macros that touch those edges. Cell rows are cut
10 um around each macro.

========================= ======== =============== =========== =================
Instance                  Macro    Size (um)       Orientation Lower left (um)
========================= ======== =============== =========== =================
``g_data[0]...u_macro``   4096x16  416.64 x 618.30 R0          18.15, 782.46
``g_data[2]...u_macro``   4096x16  416.64 x 618.30 R0          504.39, 782.46
``g_tag[0]...u_macro``    256x48   596.48 x 118.78 R0          991.14, 1281.42
``g_tag[2]...u_macro``    256x48   596.48 x 118.78 R0          1657.86, 1281.42
``g_data[3]...u_macro``   4096x16  416.64 x 618.30 MX          1351.11, 18.90
``g_data[1]...u_macro``   4096x16  416.64 x 618.30 MX          1837.83, 18.90
``g_tag[3]...u_macro``    256x48   596.48 x 118.78 MX          18.18, 18.90
``g_tag[1]...u_macro``    256x48   596.48 x 118.78 MX          684.42, 18.90
========================= ======== =============== =========== =================

The macros are ``RM_IHPSG13_1P_4096x16_c3_bm_bist`` and
``RM_IHPSG13_1P_256x48_c2_bm_bist``. Coordinates are those of the die, whose
core starts at 17.76, 18.90 um.

Area
~~~~

The core's width is set by one row of macros, two of each kind, which is
2,026.2 um wide, with about 70 um between neighbours. Sign-off counts
utilization as cells and macros over the core. The core is sized so that it
reaches about 65% once the clock tree, repair and hold buffers are in.

=============================================== ================
Figure                                          Value
=============================================== ================
macro area, 4 x 70,849.9 + 4 x 257,608.5 um2    1,313,834 um2
cell area after synthesis, mapper's buffers in  655,562 um2
cell area at the floorplan, buffers removed     540,838 um2
cell area after placement and its repair        608,633 um2
core area, 2,236.3 x 1,383.5 um                 3,093,904 um2
utilization at the floorplan                    59.95%
utilization after placement                     62.14%
cell area after the flow                        663,873 um2
utilization after the flow                      63.92%
=============================================== ================

The floorplan gives the synthesized cells and macros 63.5% of the core
(``CORE_UTILIZATION``) at an aspect ratio of 0.62. Synthesis counts the
mapper's buffers, which the floorplan removes. Repair after placement adds
12.5% to the cell area, and the tree, its repair, the hold buffers and the
repair after global routing add 9.1% more, which leaves the block at 63.9%,
short of the 65% aimed at. The figures are those of the 11.6 ns start.

Clocks and margins
~~~~~~~~~~~~~~~~~~

================================ =========================================================
Setting                          Value
================================ =========================================================
``core_clk``, ``mem_clk``        ``PERIOD`` each (11.6 ns), asynchronous
uncertainty                      150 ps setup, 50 ps hold
derate                           5% early and late on cells and nets, every corner
port budgets                     40% of the period in and out, against the mean clock
                                 arrival at the registers
crossing bound                   one period, no hold check
data SRAM reads                  two cycles for setup, hold at the launch edge
hold margin in repair            50 ps
corners in repair                slow and fast, the SRAMs' views in both
================================ =========================================================

The SDC writes each crossing bound as ``set_max_delay
-ignore_clock_latency``, OpenSTA's form of a data-path-only bound. Pointer
and link crossings are bounded from the other domain's clock to the
synchronizers' first flip-flops, because synthesis keeps one flip-flop for
the top bit of a Gray pointer and of its binary count. FIFO words are
bounded from the storage to the reading clock.

Flow settings
~~~~~~~~~~~~~

========== ======================================================== ================================================
Stage      Setting                                                  Reason
========== ======================================================== ================================================
libraries  the PDK's own SRAM Liberty, not the platform's           the platform's copies give the read data's
                                                                    capacitance limit in farads, where the unit is
                                                                    pF, so every read data net reads as a violation
synthesis  ``ABC_AREA = 1``, ``REMOVE_ABC_BUFFERS = 1``             ABC's area script maps for delay on this kit,
                                                                    and the mapper leaves a buffer on most nets
floorplan  own routing tracks (0.48 um across, 0.42 um up)          the platform's tracks miss the cells' pins
power      Metal5 straps over each SRAM, 2.2 um at 20.16 um         the cell grid never reaches the SRAMs' Metal4
                                                                    supply pins
clock tree ``CTS_CLUSTER_SIZE = 8``, ``CTS_BUF_DISTANCE = 100``     the library's fanout limit of 8 holds on clock
                                                                    nets too
clock tree repair after the constraints are read again              the port budgets follow the built tree
routing    Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15          a crowded Metal2 slows detailed routing
finish     fill without decap cells                                 decaps after routing break the kit's rules
reports    ``SKIP_REPORT_METRICS = 1``                              each stage report took five minutes
========== ======================================================== ================================================
