Core test block
===============

The core is a five-stage, in-order load/store processor with an instruction
cache, a data cache and a bus bridge. It is the ASAP7 test block of
delphinium-eco. Its register width, register count and cache shape are
parameters, and the same RTL gives the full block, the reduced one and the
smaller one that CI runs. The RTL is in ``tests/cases/core/rtl`` and the smoke
test in ``tests/cases/core/tb``.

The core runs on the core clock, which a clock mux takes from ``clk_main`` or
``clk_alt``. The bus side of the bridge runs on the bus clock, which is the
core clock divided by two. Each clock domain has its own synchronous reset.

Ports
-----

``WA_W`` is the width of a bus word address and ``BUS_W`` the width of a bus
word (see `Parameters`_).

=================== ====== ======= ============================================
Port                Dir    Domain  Function
=================== ====== ======= ============================================
``clk_main``        in             core clock source in mode ``func``
``clk_alt``         in             core clock source in mode ``alt``
``clk_sel``         in     static  0 selects ``clk_main``, 1 selects ``clk_alt``
``rst_core_n``      in     core    synchronous reset of the core domain, active low
``rst_bus_n``       in     bus     synchronous reset of the bus domain, active low
``cfg_icache_en``   in     static  instruction cache enable
``cfg_dcache_en``   in     static  data cache enable
``bus_clk_o``       out            bus clock, forwarded
``bus_req_o``       out    bus     request valid
``bus_we_o``        out    bus     request is a write
``bus_addr_o``      out    bus     word address, ``WA_W`` bits
``bus_wdata_o``     out    bus     write data, ``BUS_W`` bits
``bus_ack_i``       in     bus     request served
``bus_rdata_i``     in     bus     read data, ``BUS_W`` bits
``halt_o``          out    core    the halt instruction has retired
=================== ====== ======= ============================================

The cache enables select uncached operation when low. They must be changed
only while both resets are asserted.

Instruction set
---------------

Instructions are 32 bits wide and registers are ``XLEN`` bits wide. Register 0
reads as zero and ignores writes. A register field holds five bits, and the
register number is taken modulo ``NREG``. Immediates are sign-extended.
Program addresses are byte addresses, and an instruction must be aligned to
four bytes. The program counter is ``XLEN`` bits wide, and fetch uses its low
``ADDR_W`` bits. In a 64-bit bus word the instruction at the lower address is
in bits 31:0.

======== =========== ============= ============= ============= ===============
Format   31:26       25:21         20:16         15:11         10:0
======== =========== ============= ============= ============= ===============
R        op          rd            rs1           rs2           zero
I        op          rd            rs1           imm[15:0]
S        op          rs2 (data)    rs1 (base)    imm[15:0]
B        op          rs2           rs1           offset[15:0]
J        op          rd            offset[20:0]
======== =========== ============= ============= ============= ===============

Opcode bits 5:4 give the class and bits 3:0 the function. An R-class
instruction (class 00) takes both operands from registers. An I-class
instruction (class 01) has the same function with the immediate as its second
operand.

========== ========== ================================================
Function   Mnemonic   Result
========== ========== ================================================
0          add        rs1 + b
1          sub        rs1 - b
2          and        rs1 & b
3          or         rs1 | b
4          xor        rs1 ^ b
5          sll        rs1 shifted left by b mod ``XLEN``
6          srl        rs1 shifted right by b mod ``XLEN``, zero fill
7          sra        rs1 shifted right by b mod ``XLEN``, sign fill
8          slt        1 if rs1 < b signed, else 0
9          sltu       1 if rs1 < b unsigned, else 0
10         mul        low ``XLEN`` bits of rs1 * b
11         lui        b shifted left by 16 (``lui rd, imm`` in class 01)
12 to 15   (none)     reserved, executes as a no-operation
========== ========== ================================================

I-class mnemonics take an ``i`` suffix (``addi``, ``sltui``, ``muli``).

======== ======== ======= ====================================================
Opcode   Mnemonic Format  Operation
======== ======== ======= ====================================================
0x20     ld       I       rd = word at rs1 + imm
0x21     st       S       word at rs1 + imm = rs2
0x22     jal      J       rd = pc + 4, pc = pc + 4 * offset
0x23     jalr     I       rd = pc + 4, pc = (rs1 + imm) with bits 1:0 cleared
0x30     beq      B       branch if rs1 == rs2
0x31     bne      B       branch if rs1 != rs2
0x32     blt      B       branch if rs1 < rs2 signed
0x33     bge      B       branch if rs1 >= rs2 signed
0x34     bltu     B       branch if rs1 < rs2 unsigned
0x35     bgeu     B       branch if rs1 >= rs2 unsigned
0x3f     halt     any     stop fetching and assert ``halt_o`` at retirement
======== ======== ======= ====================================================

A taken branch goes to pc + 4 * offset. Every other opcode is a no-operation.

Loads and stores move one bus word of ``BUS_W`` bits, aligned, with the low
address bits ignored. A load keeps the low ``XLEN`` bits, and a store writes
the register sign-extended to the bus word. In the full configuration the bus
word and the register are both 64 bits, so this is a plain 64-bit access.

Pipeline
--------

The stages are fetch, decode, execute, memory and write-back.

* Fetch presents the next program counter to the instruction cache one cycle
  ahead, because the cache RAMs are synchronous. The instruction arrives in
  the fetch stage and is registered into decode.
* Decode reads the register file. A result being written back in the same
  cycle is bypassed into the read.
* Execute holds the ALU, the branch unit and the multiplier. Operands are
  forwarded from the memory and write-back stages. Branches and jumps resolve
  here, and a taken one flushes fetch and decode (two cycles).
* Memory presents the address of the next access to the data cache a cycle
  ahead, straight from the execute result.
* Write-back writes the register file and never stalls.

A load followed by an instruction that reads its result stalls decode for one
cycle, and the value is then forwarded from write-back. The memory stage
stalls while the data cache has not served its access, and everything before
it stalls with it. An instruction stalled in execute keeps taking its forwarded
operands each cycle, because the producer can leave write-back while it
waits. The fetch stage stalls on an instruction cache miss.

When ``halt`` leaves decode, fetch stops for good. An instruction refill or
uncached fetch begun by then is finished. The instructions ahead of
it complete, and ``halt_o`` is asserted when ``halt`` leaves the memory stage.
Only a core reset clears it. The program starts at byte address 0 after a
core reset.

Multiplier
~~~~~~~~~~

The multiplier ``u_mul`` takes four cycles in execute. In the first cycle the
forwarded operands are loaded into ``op_a_q`` and ``op_b_q``. The product is
captured into ``prod_q`` at the end of the third cycle, exactly two core cycles
after the operands were loaded, and the operand registers are not loaded
again in between. In the fourth cycle the product goes to the memory stage.
The path from the operand registers to ``prod_q`` is therefore a two-cycle
path.

Two immediate assertions in ``core_mul`` check this in every simulation. When
``prod_q`` is loaded, the operands must have been loaded two cycles earlier and
not one cycle earlier, and they must be unchanged since the cycle before. One
cycle after the operands are loaded, the step counter must be 1 and no new
load may start. Synthesis removes the assertions.

Caches
------

Both caches use the same module, ``core_cache``. The instruction cache never
writes from the core side.

A line holds ``LINE_WORDS`` bus words and there are ``CACHE_SETS`` sets of
``CACHE_WAYS`` ways, so every way holds 256 words in one depth of
``fakeram7_256x32``. A way has ``BUS_W / 32`` data RAMs side by side. Tags are
held either in one ``fakeram7_64x21`` per way or in flip-flops. Valid bits are
always flip-flops, so a core reset empties both caches at once. With two ways,
one bit per set points at the way to replace next, the way not used by the
set's last read hit or fill (a store hit leaves it). An invalid way is filled
first, and of two invalid ways, way 0.

Every access is looked up in the cycle after its address was presented. A
miss takes the line from the bus one word at a time, from word 0 upwards,
writing each word into the data RAM as it arrives. The tag is written and the
line is marked valid with the last word. The line is invalid while it is
filled. The access is then looked up again.

The data cache is write-through with no write allocate. A store always goes to
the bus as a single-word write and completes when the bus acknowledges it. If
the line was present, the cached word is updated in the same cycle. The store
retires in the following cycle, in which the RAMs read for the next access.

With the cache disabled, every access goes to the bus. A read is parked in
way 0 of the data RAM and is handed over once, with its word address kept in
the fill registers. The valid bits stay clear in this mode.

The instruction cache is not kept coherent with stores, so a program must not
modify its own code.

RAM models
~~~~~~~~~~

The flow uses the macros' LEF and Liberty from the platform. Simulation uses
the models in ``tests/cases/core/tb``, with the macros' module names and
ports. When ``ce_in`` is high at a rising clock, the word at ``addr_in`` is
read into ``rd_out`` (the old word in a write cycle) and a write replaces the
word with ``wd_in``. With ``ce_in`` low, ``rd_out`` holds. The RTL never uses
the read data of a write cycle or of a cycle without ``ce_in``.

Bus protocol
------------

All bus signals change and are sampled on the rising edge of the bus clock.
The bridge raises ``bus_req_o`` together with ``bus_we_o``, ``bus_addr_o`` and
``bus_wdata_o``, and holds all four until ``bus_ack_i`` is sampled high. The
memory may take any number of cycles. It raises ``bus_ack_i`` for exactly one
cycle, with ``bus_rdata_i`` valid in the same cycle for a read. At that edge
the bridge drops ``bus_req_o``. A write takes effect at the acknowledging edge.

A read with one wait state runs as follows. At edge 0 the bridge raises the
request with its address. At edge 1 the memory sees the request and waits. At
edge 2 the memory raises ``bus_ack_i`` and drives the data. At edge 3 the
bridge captures the data and drops the request, and the memory drops the
acknowledge.

Only one transfer is outstanding at a time. There is at least one idle cycle
between transfers, because the bridge returns the result to the core domain
before it accepts the next request.

Bridge
~~~~~~

``u_bridge`` arbitrates between the caches, with the data cache first. Its
core side and bus side talk through a four-phase handshake of plain
synchronous signals:

1. The core side raises ``hs_req_q`` when the bus side shows idle. The
   requesting cache holds its command stable until the transfer is done.
2. The bus side sees the request, loads the command into the bus ports and
   raises ``bus_req_o``.
3. On ``bus_ack_i`` the bus side keeps the read data in ``bus_data_q`` and
   raises ``bus_done_q``. The core side hands the data to the cache and drops
   ``hs_req_q``.
4. The bus side drops ``bus_done_q`` and shows idle again, and the core side
   may start the next transfer.

Each signal that crosses between the domains stays stable until the other side
has answered, which is at least one bus cycle. The crossings are therefore
single-cycle synchronous paths of the core clock, and the design does not
depend on which core edge is the bus edge.

Clocks and modes
----------------

The clock mux ``u_clk_mux`` is an ``AO22x2_ASAP7_75t_R`` cell (the RVT library
has no 2:1 mux cell) with ``clk_main`` on ``A1``, ``clk_alt`` on ``B1``,
``clk_sel`` on ``B2``, and ``clk_sel`` inverted by ``u_clk_sel_inv``
(``INVx2_ASAP7_75t_R``) on ``A2``. Its output ``Y`` is the core clock.

=========== ============= ==============================
Mode        ``clk_sel``   Core clock source
=========== ============= ==============================
``func``    0             ``clk_main``
``alt``     1             ``clk_alt``
=========== ============= ==============================

``clk_sel`` is static and is set by case analysis in each mode's constraints.
It must not change while either domain is out of reset, because the mux is not
glitch-free.

The bus clock comes from ``u_bus_div``, a ``DFFHQNx1_ASAP7_75t_R`` clocked by
the core clock with its ``QN`` fed back to ``D``, and is buffered by
``u_bus_clk_buf`` (``BUFx4_ASAP7_75t_R``). The buffer output ``Y`` clocks every
bus-domain register and drives ``bus_clk_o``. The divided clock is defined on
``u_bus_clk_buf/Y`` (divide by 2, source ``u_clk_mux/Y``), because a generated
clock on the divider's own output crashes the clock tree builder. The divider
has no reset, so the bus clock runs while either domain is in reset. Every
rising edge of the bus clock follows a rising edge of the core clock, and the
two clocks are timed together.

Resets
------

Both resets are synchronous and active low. ``rst_core_n`` is sampled by the
core clock and ``rst_bus_n`` by the bus clock, and each must be asserted for
at least two cycles of its own clock.

A core reset alone clears the pipeline, the program counter (to 0), the halt
flag, the multiplier, the valid bits and replacement bits of both caches, and
the core side of the bridge. A transfer already on the bus is finished by the
bus side, and its result is dropped. A write in flight therefore still reaches
memory. No new transfer starts while the core domain is in reset, because
``hs_req_q`` is held low. After the reset the core fetches from address 0 in
its first cycle, and its first request waits until the bus side is idle.

A bus reset alone drops ``bus_req_o`` at the next bus edge and returns the bus
side to idle. A transfer in progress is abandoned, and ``bus_ack_i`` is
ignored while the reset is asserted. The core side is not affected and keeps
``hs_req_q`` high, so the bus side issues the same transfer again in the first
bus cycle after the reset ends. The memory must tolerate the repeated access
(a read or a write of the same data). A result that reached ``bus_done_q``
before the reset has already been taken by the core, because the core samples
it one core cycle before the next bus edge.

No port accepts a transfer while the logic behind it is in reset.

Timing exceptions
-----------------

The constraints rely on the following names, which hold after flat synthesis
with the flow's register renaming. In the reduced configuration every name
has the prefix ``u_core.``.

========================== =====================================================
Object                     Name in the synthesized netlist
========================== =====================================================
clock mux                  ``u_clk_mux`` (``AO22x2_ASAP7_75t_R``), output ``Y``
select inverter            ``u_clk_sel_inv`` (``INVx2_ASAP7_75t_R``)
bus clock divider          ``u_bus_div`` (``DFFHQNx1_ASAP7_75t_R``)
bus clock buffer           ``u_bus_clk_buf`` (``BUFx4_ASAP7_75t_R``), output ``Y``
multiplier operands        ``u_mul.op_a_q[i]$_DFFE_PP_``, ``u_mul.op_b_q[i]$_DFFE_PP_``
multiplier product         ``u_mul.product[i]$_DFFE_PP_``
bus-domain registers       ``u_bridge.bus_*`` (``bus_req_o``, ``bus_we_o``, ``bus_addr_o``, ``bus_wdata_o``, ``bus_idle_q``, ``bus_done_q``, ``bus_data_q``)
data RAMs                  ``u_icache.g_way[w].g_slice[s].u_data``, ``u_dcache.g_way[w].g_slice[s].u_data``
tag RAMs                   ``u_icache.g_way[w].g_tag_ram.u_tag``, ``u_dcache.g_way[w].g_tag_ram.u_tag``
========================== =====================================================

The path from ``u_mul.op_a_q*`` and ``u_mul.op_b_q*`` to ``u_mul.product*`` is a
two-cycle multicycle path for setup, with the hold check kept at the launch
edge. The assertions described under `Multiplier`_ hold it.

``cfg_icache_en`` and ``cfg_dcache_en`` are false paths. They change only while
both domains are in reset, and every register they reach is reset or reloaded
before it is used. The smoke test fails if either pin changes while either
reset is released. ``clk_sel`` is a case-analysis constant in each mode.

Parameters
----------

=============== ====== ======= ===== ==========================================
Parameter       Full   Reduced CI    Meaning
=============== ====== ======= ===== ==========================================
``XLEN``        64     16      12    register width
``NREG``        32     8       4     registers, including register 0
``ADDR_W``      32     16      12    byte address bits kept by caches and bus
``CACHE_WAYS``  2      1       1     ways per cache
``CACHE_SETS``  64     4       2     sets per cache
``LINE_WORDS``  4      64      128   bus words per line
``TAG_IN_SRAM`` 1      0       0     tags in ``fakeram7_64x21`` or in flip-flops
=============== ====== ======= ===== ==========================================

The bus word is ``BUS_W = max(XLEN, 32)`` bits, so that a bus word holds at
least one instruction. The word address is ``WA_W = ADDR_W - log2(BUS_W / 8)``
bits (29 in the full block, 14 in the reduced one). ``CACHE_SETS *
LINE_WORDS`` must be 256, and tags in RAM need 64 sets and at most 21 tag bits
(``WA_W - log2(CACHE_SETS * LINE_WORDS)``, which is 21 in the full block).

The full block has per cache two ways, each with two ``fakeram7_256x32`` (low
and high half of the 64-bit word) and one ``fakeram7_64x21``, so 12 macros in
all. The reduced block, ``core_small``, has one ``fakeram7_256x32`` per cache
and its 6-bit tags in flip-flops, so 2 macros. Its ports have the same names,
with ``bus_addr_o`` of 14 bits and the data buses of 32 bits.

The CI block, ``core_ci``, has the reduced block's two macros with 2-bit tags
in flip-flops, and ``bus_addr_o`` of 10 bits. ``ADDR_W`` must not exceed
``XLEN``, since the fetch and data addresses are cut from a register, and
must leave at least one tag bit, which takes 11 bits with a 256-word cache.
Its top, ``tests/cases/core/ci/core_ci.sv``, is kept out of
``tests/cases/core/rtl``, because the other blocks' flow stamps hash every
file there. The smoke program needs addresses up to ``0x5000`` and eight
registers, so the CI block has only the shift bench of `Smoke test`_,
which sign-off also runs on the routed netlist as its workload for power and
IR drop.

Cell counts
-----------

Both configurations were synthesized with the flow's own synthesis step
(``make synth`` of ORFS, platform asap7, default settings, flat, the two
fakeram LEF and Liberty files added, and a 1.0 ns clock on ``clk_main``).
The counts are from the flow's ``synth_stat.txt``.

================ ======== ============ ========= ======== ========
Configuration    Cells    Flip-flops   Buffers   Macros   Area
================ ======== ============ ========= ======== ========
``core``         38,267   3,488        3,422     12       7,434 um2
``core_small``   4,578    563          317       2        1,268 um2
``core_ci``      3,168    365          249       2        1,101 um2
================ ======== ============ ========= ======== ========

Cells include the macros and the flow's buffers. Area includes the macros.
The ``core_ci`` row is from the stock flow's own synthesis at its period
(``make core-ci-flow``).

The full block is 15% below the 45,000 cells of the requirements, close
enough that no parameter was changed. The reduced block is well above the
2,000 to 3,000 cells first intended for CI. Its size is set by the 32-bit bus word that
32-bit instructions need, the five pipeline stages with forwarding, and the
16-bit multiplier, none of which a smaller parameter removes. The CI block,
with a 12-bit datapath and four registers and the same 32-bit bus word and
caches, comes to 3,168, just above that range.

Smoke test
----------

``tests/cases/core/tb/run_smoke.sh BUILD_DIR`` lints the three configurations,
checks that ``core_prog.svh`` matches its generator, and builds and runs
``core_tb`` (full) and ``core_small_tb`` (reduced) with Verilator, once in
mode ``func`` and once in mode ``alt`` with ``+period_alt_ns=1.25``. It also
builds ``core_ci_shift_tb`` on the CI block and runs it in mode ``func``. It
fails unless every run ends with ``BENCH PASS``.

Both benches include ``core_bench.svh``. The bench holds a bus memory clocked by
``bus_clk_o`` that adds 0 to 3 wait states from an LFSR, and it checks the bus
protocol at every edge. The program is assembled by ``core_asm.py`` into
``core_prog.svh``. It sums and multiplies a table of 24 words, stores the
running sums, calls one routine that exercises shifts, compares, logic
operations and all six branches, and one that forces conflict misses in the
data cache with stores and reloads. Code is placed at three addresses that
share cache sets, and the whole runs twice, so both caches evict. The bench
computes every expected word itself.

The program runs four times, with both caches, with neither, and with each
alone. The cache enables are changed only while both resets are asserted.
In mid-traffic, with a bus request waiting for its acknowledge, the bench
resets each domain alone:

* core reset: the transfer in flight must complete, no request may start
  during the reset, and the first request after it must be the boot fetch
  (address 0), within 12 core cycles;
* bus reset: ``bus_req_o`` must drop, no transfer may be accepted, and the
  same request must be on the bus in the first bus cycle after the reset,
  where the memory serves it at once.

Each pass must then reach ``halt_o`` within 400,000 core cycles, leave the bus
idle, and leave every result word and every program word as expected.

The shift bench runs ``core_ci`` with both caches on, once for each of four
values of rs1 (``0xb4d``, ``0x4d3``, ``0x801`` and ``0x7ff``, two of them with
the top bit set). Its program (``core_asm.py --program shift``, written to
``core_shift_prog.svh``) executes ``sll``, ``srl`` and ``sra`` with the amount
in a register, and ``slli``, ``srli`` and ``srai``, for every amount b from 0
to 48, four times ``XLEN``, and stores each result in a slot of its own. The
bench compares every stored word with rs1 shifted by b mod 12, sign-extended
to the bus word, and fails on a mismatch, a missing or extra store, or fewer
than 1,176 results.

Lint
----

``verilator --lint-only -Wall`` with ``tests/cases/core/rtl/lint.vlt`` is clean
for both tops. The configuration gives the reason for each waiver.

Netlist drop
------------

The netlist drop is a second version of ``core_cache`` in
``tests/cases/core/drop/core_cache.sv``, with the same module name, parameters
and ports. It is selected by taking that file in place of
``rtl/core_cache.sv``, and everything else in the block is unchanged. It
reworks the refill control of both caches into a critical-word-first refill
with early restart.

A refill starts at the missed word and wraps round the line, so with four
words a miss on word 2 fetches words 2, 3, 0 and 1. Each word is written into
the data RAM as it arrives, as before. The tag is written and the line is
marked valid with the last word fetched, which is the word before the missed
one.

While the line is filled, a read whose word address equals that of the word on
the bus is served from the bus in the cycle the word arrives, with ``ready``
asserted and ``rdata`` taken from the bridge. The read that missed therefore
completes with the first transfer, and the pipeline goes on while the rest of
the line is fetched. A later read of a word still to come is served as that
word arrives. Every other access waits until the refill ends and is then
looked up again. The address compared is the access's current one, since a
branch can redirect the fetch while its line is filled.

=============================== ============================== ==================================
Item                            Core                           Drop
=============================== ============================== ==================================
first word of a refill          word 0                         the missed word
read that missed                served after the whole line    served with the first transfer
read of a word still to come    waits for the whole line       served as the word arrives
tag write and valid bit         with word ``LINE_WORDS - 1``   with the word before the missed one
=============================== ============================== ==================================

Stores, uncached operation, replacement and resets behave as described under
`Caches`_ and `Resets`_. A core reset during a refill ends it, and the line
stays invalid.

``run_smoke.sh --drop BUILD_DIR`` (``make smoke-drop``) lints and runs both
benches in both modes with the drop's file, under the same pass rules as the
core's own runs. ``make core-drop-flow`` takes the drop through the core's flow
settings at the same period into ``build/core_drop``.
