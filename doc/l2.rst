L2 slice test block
===================

The L2 slice is a write-back, write-allocate cache between one requester on
the core side and a memory on the memory side. It is the IHP SG13G2 test
block of delphinium-eco. The RTL is in ``tests/cases/l2/rtl`` and the smoke
test in ``tests/cases/l2/tb``. Its shape is set by parameters, and the same
RTL gives the full block (``l2``) and the reduced one (``l2_small``).

The core side runs on ``clk_core`` and the memory side on ``clk_mem``. The
two clocks are asynchronous. The cache pipeline, the tag and data SRAMs and
the core port are in the core domain. The memory port and its controller are
in the memory domain. Two Gray-coded FIFOs join them: the command FIFO
carries write-back beats and refill commands to the memory side, and the
refill FIFO carries refill data back. A pair of synchronized level signals,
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
response is valid for one cycle and cannot be refused. The response comes
no earlier than the third edge after acceptance. A write takes effect in the
slice when its response is given, and a read returns the word as it stands
then.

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
withdraws a beat.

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

A request that waits stays in the lookup stage, and no other request is
accepted meanwhile. Its tags are read again at every edge at which the tag
SRAMs are not written, so its decision always uses tags read at the last
edge.

A write hit writes its bytes into the word and sets the line's dirty bit. A
read hit reads the word, which is registered and returned in the cycle after.
Both are answered at the second edge after the data SRAM access.

A miss allocates the next MSHR, which holds the request, its line and the
way chosen as victim. The victim is the first way at or after the set's
replacement pointer that is not reserved by a busy MSHR, preferring an
invalid one. The pointer then moves past the victim. The victim's valid and
dirty bits are cleared at the allocating edge. If the victim was valid and
dirty, the eviction engine reads its four words from the data SRAM and pushes
them to the command FIFO as a write-back. The refill command is pushed next,
at the allocating edge for a clean victim or after the last write-back beat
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

Link
----

Each side tells the other that it is up with a level signal, ``core_up``
from the core side and ``mem_up`` from the memory side. Each is taken into
the other domain through a two-flip-flop synchronizer. The two sides run a
four-phase handshake, so that both FIFOs restart empty together after either
reset. Neither side changes its signal again until it has seen the other
side answer, so no level is too short to be seen.

Core side states:

=========== =========== ===================================== ==========
State       ``core_up`` Next                                  Port open
=========== =========== ===================================== ==========
``DOWN``    0           ``UP_WAIT`` once ``mem_up`` is low    no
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
cache state and its MSHRs clear, and the memory side holds nothing.

A FIFO is emptied by its reader, which moves its read pointer onto the write
pointer as it sees it. The core side empties the refill FIFO outside
``RUN``, and the memory side empties the command FIFO in ``IDLE``. A
writer's pointer is reset only by a memory reset, which resets both sides
at once. A pointer therefore only ever steps by one Gray code while the
other side reads it, and it jumps only while that side ignores it. For the
same reason the synchronizer that brings ``mem_up`` into the core domain is
reset only by a memory reset. Reset with the core side, it would show
``mem_up`` low at once and let the core side restart before the memory side
had drained.

In ``DRAIN`` the memory side keeps a beat that it already presents until
the memory takes it, and sends the rest of a write-back that it has
started. It accepts and discards the refill beats owed for every refill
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

A core reset alone clears the core side at once: the valid, dirty and
replacement bits, the MSHRs, the lookup stage, a response not yet given, and
the core side's halves of both FIFOs. ``core_online`` falls, and every
request accepted and not yet answered is dropped without a response. Dirty
data in the cache is lost. The memory side drains as described under
`Link`_, so the memory sees only whole commands and gets every refill beat
that it owes taken. ``core_req_ready`` and ``core_online`` rise together
once the memory side has drained and both sides have passed through the
handshake.

A memory reset alone clears the memory side and the core side at once. A
beat presented on the command channel is withdrawn and a write-back may be
cut short. The memory must forget every command accepted before the reset,
since it is reset by the same signal. The core side is cleared as for a
core reset.

In either case the slice restarts empty, and the requester learns of it
from ``core_online``. A request presented in the first cycle after a reset
ends waits for ``core_req_ready``. No port accepts a transfer while the
logic behind it is in reset: ``core_req_ready`` is low outside ``RUN`` of
the core side, ``mem_cmd_valid`` and ``mem_rsp_ready`` are low during a
memory reset and in ``IDLE``, and ``mem_rsp_ready`` is high in ``DRAIN``
only to discard what is owed.

Modes
-----

The slice has one mode. The SRAMs' BIST ports are tied off.
