Test stack
==========

The test stack is the design we run the planner on. It is a face-to-face
pair of dies on ASAP7. The compute die at the bottom holds one load-store
unit (``lsu``) and ``NUM_LANES`` vector lanes (``lane``). The memory die,
flipped onto it, holds one bank (``bank``) over each lane. A host drives
commands into the ``lsu`` at the compute die's package ports. The ``lsu``
sends each command to its bank over that bank's LSU link, the bank reads or
writes its SECDED-protected store, and for a lane operation it sends the
operand down to its lane on the read operand bus. The lane computes against
its own register file and returns the result on the write operand bus, and
the bank writes it back and answers the ``lsu``.

The RTL is in ``tests/cases/stack/rtl``. The die tops and the bond model are
written by ``tests/cases/stack/gen_tops.py`` for a given lane count, because
every lane and every LSU link has its own set of die-top ports. The generated
files for 2, 4 and 5 lanes are committed under ``tests/cases/stack/tops``.

Configurations
--------------

Two parameters are passed to every die top and from there to the masters.
``REDUCED`` selects the small datapath of the CI stack, and ``CHECK_BITS``
adds SECDED check bits to every lane link word (the later netlist drop). The
lane count is fixed when the die tops are generated.

============= ========= ======= ============ ========= ========================
stack         lanes     REDUCED element      elements  SRAMs (lsu, lane, bank)
============= ========= ======= ============ ========= ========================
A             4         0       16 bits      4         4, 2, 4 fakeram7_256x32
B             5         0       16 bits      4         4, 2, 4 fakeram7_256x32
CI            2         1       8 bits       1         3, 1, 1 fakeram7_64x21
============= ========= ======= ============ ========= ========================

The full configuration has 256 bank words and 256 lane registers, each one
vector of four 16-bit elements. The reduced one has 64 of each, with one
8-bit element. Its ``lsu`` needs three of the 21-bit macros, because a host
command is 49 bits wide there.

Only the fakeram macros that ship real LEF, Liberty and Verilog views are
used. Simulation reads their behavioural models from
``$FLOW_HOME/platforms/asap7/verilog``.

Host interface
--------------

The host ports are on the compute die and go straight to ``u_lsu``. Both
directions use a valid/ready handshake on ``clk_core``.

=================== ====== ======== ==========================================
port                dir    width    use
=================== ====== ======== ==========================================
``clk_core``        in     1        compute die clock
``rst_core_n``      in     1        compute die reset
``clk_mem``         in     1        memory die clock, forwarded
``rst_mem_n``       in     1        memory die reset, forwarded
``host_cmd_valid``  in     1        command offered
``host_cmd_ready``  out    1        command taken when both are high
``host_cmd_data``   in     113 / 49 command, layout below
``host_rsp_valid``  out    1        response offered
``host_rsp_ready``  in     1        response taken when both are high
``host_rsp_data``   out    74 / 18  response, layout below
``d2d_clk_mem``     out    1        ``clk_mem`` through the bond
``d2d_rst_mem_n``   out    1        ``rst_mem_n`` through the bond
=================== ====== ======== ==========================================

The side that offers holds valid and its data unchanged until the transfer
is taken.

Widths are given as full / reduced. Command fields, from bit 0 upwards
(``AW`` is the bank address width, 8 or 6, ``RW`` the register index width, 8
or 6, ``VW`` the vector width, 64 or 8):

======== ====== ==============================================================
field    width  meaning
======== ====== ==============================================================
kind     2      0 READ, 1 WRITE, 2 OP, 3 INJECT
bank     3      target bank; a bank number of ``NUM_LANES`` or more is
                answered ABORT, without going to a bank, when it
                reaches the head of the ``lsu`` queue
tag      8      returned with the response
addr     AW     bank word read or written; for OP the operand word
op       4      lane operation (OP only)
rd       RW     lane register written (OP); first flipped bit (INJECT)
rs       RW     lane register read (OP); second flipped bit (INJECT)
dst      AW     bank word that receives the result (OP only)
data     VW     write data (WRITE, INJECT)
======== ====== ==============================================================

The response holds ``tag`` (8 bits), ``status`` (2 bits) and ``data`` (VW
bits), in that order from bit 0. Status 0 is OK, 1 is CORRECTED (a single
flipped bit was corrected in some element), 2 is ERROR (an uncorrectable
element, whose data bits are returned as stored) and 3 is ABORT. READ returns
the word, OP returns its result and WRITE, INJECT and ABORT return zero data.
The status of an OP is that of its operand read, and the lane computes with
the operand as the bank returned it. WRITE and INJECT answer OK. A READ does
not write a corrected word back.

INJECT writes the word like WRITE and then inverts the stored code bits at
positions ``rd`` and ``rs`` of the code line, so that software can test the
ECC. The code line is the elements' code words side by side, element 0 at
bit 0. Each code word is ``{parity, check, data}`` from the top (22 bits for
16 data bits, 13 for 8). A position past the line flips nothing, and equal
positions flip one bit.

Lane operations
---------------

The lane works element by element. ``a`` is the element of the bank word at
``addr``, ``b`` the element of register ``rs``, and each element has a
signed accumulator of 2 x element + 8 bits (40 or 24 bits).

==== ========= =================================== ===========================
op   name      result                              register ``rd``
==== ========= =================================== ===========================
0    LOAD      a                                   written
1    STORE     b                                   kept
2    ADD       b + a                               written
3    SUB       b - a                               written
4    AND       b & a                               written
5    OR        b | a                               written
6    XOR       b ^ a                               written
7    SHL       b << a[3:0] (a[2:0] at 8 bits)      written
8    SHR       b >> a[3:0], logical (a[2:0] at     written
               8 bits)
9    SRA       b >>> a[3:0], arithmetic (a[2:0]    written
               at 8 bits)
10   MUL       low half of signed b x a            written
11   MULH      high half of signed b x a           written
12   MAC       acc += b x a, result is acc         written
               saturated to the element
13   MIN       signed minimum                      written
14   MAX       signed maximum                      written
15   SETACC    acc = a sign-extended, result a     kept
==== ========= =================================== ===========================

Every OP writes its result to bank word ``dst`` and returns it to the host.
Arithmetic wraps except where MAC saturates.

Ordering
--------

Each bank behaves as if its commands ran one at a time in the order the host
gave them. The ``lsu`` dispatches its queue in order, and a bank takes its
commands in order. An OP leaves a pending entry with its ``dst`` until the
result is written, and any later command whose ``addr`` matches a pending
``dst`` waits. Each lane runs its operations in order. Between banks the
order is free, and responses can reach the host in any order, so the host
matches them by tag. A host that reuses a tag before its response arrives
gets responses that it cannot tell apart.

The ``lsu`` queue holds 258 commands (66 reduced). A command waits at the
head of the ``lsu`` queue while its bank's staging
register is busy, its bank has no free id, or its link is down, and commands
to other banks wait behind it.

Die-to-die links
----------------

Every bond signal except ``d2d_clk_mem`` and ``d2d_rst_mem_n`` is registered
at the partition port on both dies, so no path times across the bond. The
ready flops are marked ``keep``, because Yosys would otherwise merge the ready
flops of one master, which all have the same input, into one flop driving
several ports. Each
link carries, in each direction that has data, a ``valid`` bit and its data
word, and a ``credit`` bit back for every entry the receiver frees. The
sender starts with as many credits as the receiver has buffer entries and
sends only while it holds a credit. Each end also drives a registered ready
bit to the other. Lane ``k`` has the fields ``d2d_lane<k>_<field>`` and the
LSU link to bank ``k`` has ``d2d_lsu<k>_<field>``. The LSU links all have the
same fields and widths.

Lane link ``k``, between ``u_lane<k>`` and ``u_bank<k>``:

================= ========== ======= ======= ======= =========================
field             driven by  full    full +  reduced reduced +
                                             check           check
================= ========== ======= ======= ======= =========================
``rd_valid``      bank       1       1       1       1
``rd_data``       bank       88      96      26      32
``rd_credit``     lane       1       1       1       1
``wr_valid``      lane       1       1       1       1
``wr_data``       lane       68      77      10      16
``wr_credit``     bank       1       1       1       1
``lane_ready``    lane       1       1       1       1
``bank_ready``    bank       1       1       1       1
total                        162     179     42      54
================= ========== ======= ======= ======= =========================

LSU link ``k``, between ``u_lsu`` and ``u_bank<k>``, the same with and
without check bits:

================= ========== ======= =======
field             driven by  full    reduced
================= ========== ======= =======
``cmd_valid``     lsu        1       1
``cmd_flit``      lsu        35      13
``cmd_credit``    bank       1       1
``rsp_valid``     bank       1       1
``rsp_flit``      bank       35      13
``rsp_credit``    lsu        1       1
``lsu_ready``     lsu        1       1
``mem_ready``     bank       1       1
total                        76      32
================= ========== ======= =======

In stack A the compute die therefore has 4 x (162 + 76) = 952 registered
bond signals, or 4 x (179 + 76) = 1020 with check bits, and stack B has 1190,
or 1275. The two unregistered signals come on top.

The ``lsu`` ports for the links are buses with one slice per bank, for
example ``cmd_flit[k*35 +: 35]`` is ``d2d_lsu<k>_cmd_flit`` and
``cmd_valid[k]`` is ``d2d_lsu<k>_cmd_valid``. The lane and bank ports carry
the field names.

Lane link words, from bit 0: ``rd_data`` is op (4), rd (RW), rs (RW), id
(4 or 2) and the operand (VW). ``wr_data`` is id and the result, and with
``CHECK_BITS=1`` a poison flag above them. With ``CHECK_BITS=1`` these data
bits are followed by an extended Hamming code over all of them, check bits
then overall parity (8 bits on each full word). The receiver corrects a
single flipped bit silently. An uncorrectable ``rd_data`` word is run as a
no-op, and its result goes back with the poison flag set. The bank answers
ERROR and leaves the bank word unwritten when the decoded ``wr_data`` word
is uncorrectable or has its poison flag set, and the data of that response
is not defined. The id of an uncorrectable word is trusted as received.

Because the flag is covered by the code like the id and the result, a
poisoned word that takes one more flip on the bond is still read as
poisoned, and one that takes two is uncorrectable. Either way the OP is
answered ERROR.

LSU link packets are cut into flits, bit 0 first. A command packet starts
with kind (2), id and addr, and a response with status (2) and id. The id is
the index of the command in the ``lsu``'s table of outstanding commands for
that bank (16 ids, or 4 reduced), not the host tag.

=============== ====================================== ======== ==============
packet          contents after the header              flits    flits reduced
=============== ====================================== ======== ==============
READ            none                                   1        1
WRITE           data                                   3        2
INJECT          data, rd, rs                           3        3
OP              op, rd, rs, dst                        2        3
response        none (WRITE, INJECT)                   1        1
response        data (READ, OP)                        2        1
=============== ====================================== ======== ==============

Receive buffers, which set the credit counts:

===================== ============== ======== ========
buffer                at             full     reduced
===================== ============== ======== ========
command flits         bank           16       4
response flits        lsu            8        4
operations            lane           4        2
results               bank           4        2
===================== ============== ======== ========

The bank's command buffer is deeper than the link round trip needs, so that a
bank stalled on a pending destination keeps taking commands and the ``lsu``
queue moves on to the other banks.

Link start and stop
~~~~~~~~~~~~~~~~~~~

An end's ready bit is cleared as soon as its reset asserts and set at the
clock edge that releases the master's logic, the fourth edge after its reset
input rises (see "Clocks and resets"). ``host_cmd_ready`` comes up at the same
edge. An end sends, and returns credits, only while its own ready bit is set
and it sees the other end's ready bit. While it does not see the other end's
ready bit it empties its receive buffers, drops anything partly received and
reloads its credit counter to the full count. Ready and data pass through the
same two registers, so the last data that an end sends before its reset
reaches the other end before the ready bit drops, and data sent to an end that
is in reset is lost in its input registers. On release, each end sees the
other's ready bit at least one cycle before the first data word arrives.

Clocks and resets
-----------------

``clk_core`` and ``clk_mem`` come from one source with the same period. The
synthesis counts below use 1000 ps. ``clk_mem`` and ``rst_mem_n`` pass
through the compute die unregistered and reach the banks as ``d2d_clk_mem``
and ``d2d_rst_mem_n``. Each master has one clock port ``clk`` and one reset
port ``rst_n``. No multicycle or false path is needed.

Inside each master the reset asserts asynchronously and is released through
two flops (``rst_sync_n``). Only the flops that drive a bond port,
``host_cmd_ready`` or ``host_rsp_valid`` take ``rst_sync_n`` as an
asynchronous clear, so these outputs drop as soon as the reset asserts.
Every other flop is cleared synchronously by ``clear_n``, a third flop that
samples ``rst_sync_n``. The assertion therefore reaches the inputs of the
SRAMs (enable, write enable, address and write data) only through flops
cleared at a clock edge, and a write that was set up when the reset asserted
is made at the next edge with steady inputs. The logic is cleared at the
second edge after the assertion. The ready flops load ``clear_n``, so the
ports and the logic behind them are released in the same cycle, four edges
after ``rst_n`` rises.

Reset of one die
~~~~~~~~~~~~~~~~

Register files and bank stores are SRAM and keep their contents through
either reset. What a reset takes down is the logic and every link that
touches it.

When ``rst_mem_n`` is asserted alone, every bank and every link is reset or
taken down. The ``lsu`` answers ABORT for every command that has left its
queue and has not been answered, including one still being sent. Commands
still in the queue are kept and sent when the link is up again. The host port
keeps working throughout. A lane drops the operations it holds and any result
it has not sent, and an operation in progress may or may not have updated the
lane's register and accumulators.

So every command that the host had given and not seen answered when the
reset was asserted may or may not have taken effect. The bank word it would
have written (``addr`` for WRITE and INJECT, ``dst`` for OP), the lane
register ``rd`` of an OP and the accumulators of a MAC or SETACC hold
undefined values afterwards. Such a command is answered either ABORT or
normally. A normal answer can carry data that differs from a run without the
reset, because a command still queued runs after the reset, on words that
aborted commands may or may not have written.

When ``rst_core_n`` is asserted alone, the ``lsu`` and every lane are reset,
and every command accepted and not yet answered is lost without a response.
``host_cmd_ready`` and ``host_rsp_valid`` stay low until the reset is
released and the master's reset synchronizer has let go. The banks drop the
commands they hold, forget their pending operations and keep their stores.
The words and registers that a lost command would have written are undefined,
and the accumulators are zero after the reset.

When both resets are asserted, each has the effect given for it alone.

In both cases every other bank word and lane register keeps its value, and a
command given in the first cycle after the reset ends is taken as soon as
``host_cmd_ready`` allows and is carried out normally once its link is up.

Synthesis
---------

We count cells with the stock ORFS synthesis step of each master on its own
(``make rtl-synth``, which runs ``tests/cases/stack/synth/run_synth.sh``).
The settings are the platform defaults for ASAP7 with the slang front end
(Yosys 0.69, ABC speed script), one 1000 ps clock on ``clk`` and the
fakeram7 LEF and Liberty views as macros. The count is the ``cells`` line of
``synth_stat.txt``, SRAM macros included.

======== ========================= ========= ========= =======================
master   configuration             cells     estimate  SRAMs
======== ========================= ========= ========= =======================
lsu      stack A (4 banks)         16,702    18,000    4 fakeram7_256x32
lsu      stack B (5 banks)         20,255              4 fakeram7_256x32
lsu      CI (2 banks)              2,506               3 fakeram7_64x21
lane     full                      14,512    15,000    2 fakeram7_256x32
lane     full, ``CHECK_BITS=1``    15,038              2 fakeram7_256x32
lane     CI                        1,611               1 fakeram7_64x21
bank     full                      12,325    12,000    4 fakeram7_256x32
bank     full, ``CHECK_BITS=1``    13,204              4 fakeram7_256x32
bank     CI                        1,759               1 fakeram7_64x21
======== ========================= ========= ========= =======================

Stack A comes to 16,702 + 4 x 14,512 + 4 x 12,325 = 124,050 cells, stack B
to 20,255 + 5 x 14,512 + 5 x 12,325 = 154,440, and the CI stack to 9,246.

The bank's 16-entry command flit buffer and 8-packet response queue, which
let a bank that waits on a pending destination keep taking commands, cost it
about 3,100 cells. With 8 entries and 4 packets an earlier version of the
bank came to 9,049 cells, against about 12,200 with the deeper buffers.

The lane's multiplier takes its register operand straight from the SRAM
output and registers the product, and the execute cycle adds it to the
accumulator. A multiplier fed from the same flops as the element adder keeps
the SAT sweep in ABC (``&fraig -x``) of the stock synthesis busy for over 15
minutes.

Verification
------------

The testbench (``tb_stack``) drives the host ports of the generated ``stack``
module, which joins the two die tops through the bond model. It predicts every
response with ``stack_ref``, a behavioural model that runs each bank's
commands one at a time in host order and tracks which words, registers and
accumulators are known. A run goes through these steps:

1. Both resets are released together, and every bank word and lane register
   of a 16-entry window is written.
2. One bank word and one lane register outside the window are written and
   then left alone, so that they can be read back after each reset.
3. INJECT and READ pairs make single and double errors in every bank, and an
   OP reads an uncorrectable word. With ``CHECK_BITS=1``, an OP on every lane
   then gets a double flip in its operand word and another in its result
   word, and the destination word and the register are read back.
   Then a MAC on every lane gets a double flip in its operand word, so that
   its result goes back poisoned, together with a single flip in its result
   word, and once more with a double flip there. Each must be answered ERROR
   and must leave its destination word and register ``rd`` as they were,
   which are read back after the flips are dropped. Should a bank be left
   waiting for a result, ``rst_mem_n`` is pulsed to free it for the rest of
   the run.
4. Random traffic runs over the window: 30% READ, 20% WRITE, 45% OP and 5%
   INJECT, one command in 200 to a bank that does not exist. The host takes a
   response in 70% of cycles and keeps at most 40 commands outstanding.
5. In mid-traffic the host holds responses for 40 cycles so that every queue
   backs up, and then asserts ``rst_mem_n`` for 6 cycles, 300 ps after a
   clock edge. Traffic goes on, and in the first cycle after the release the
   kept word and register are read.
6. The same is done with ``rst_core_n``.
7. Each reset is pulsed once for less than a cycle, with at most one command
   in flight.
8. With every random command an OP, each reset is asserted for 3 cycles in a
   cycle in which a write to a store of its own die is set up for the next
   edge (a bank store for ``rst_mem_n``, a lane register file for
   ``rst_core_n``). This is done at 900, 1, 250, 600 and 800 ps after an
   edge, for each reset in turn, and the kept word and register are read
   after every release.
9. More random traffic, then a drain.

With ``CHECK_BITS=1`` the bond model also flips one bit of a lane link word
in about one cycle in 20 during random traffic.

The power flow runs a shorter sequence. With ``+power_saif=FILE`` the
testbench goes through steps 1 and 2, then starts the SAIF and runs
``+power_commands`` random commands (4000 by default) with a command offered
in every cycle and every response taken at once, and ends there.
``+power_ops_only`` makes every random command an OP. The ``PERIOD``
parameter sets the clock (1000 ps by default, the block clock of 1250 ps in
the power flow).

The testbench checks the following, and prints ``N passed, N failed`` at the
end, counting each response and each rule below as one check.

* Every response matches the model in status and data, where the model knows
  them. ABORT is accepted only for a command outstanding when ``rst_mem_n``
  was asserted or sent to a bank that does not exist, and a response for a
  tag that is not outstanding fails.
* After a reset, the kept word and register read back unchanged, the command
  is offered in the first cycle after release, and it is carried out
  normally.
* While a die's reset is asserted, none of its bond outputs is high, and
  while ``rst_core_n`` is asserted, ``host_cmd_ready`` and ``host_rsp_valid``
  are low.
* A valid or credit bit is high at a bond port only when the far end's ready
  bit was high two cycles earlier.
* No control output is unknown once the resets are released (this matters
  only in Icarus, which has four states).
* The ``ce``, ``we``, ``addr`` and ``wdata`` inputs of every SRAM change only
  in the time step of a rising edge of its clock. ``sram_1rw`` checks this
  outside synthesis and counts every other change as one failure, naming
  the instance, the input and the time. In silicon such a change can reach
  the macro inside its setup or hold window (50 ps each in the
  ``fakeram7_256x32`` Liberty) and write a word that no command targets.
* Every command is answered within its time limit, every lane link and every
  LSU link carried traffic, and CORRECTED, ERROR and ABORT were each seen.

``make rtl-test`` runs the configurations below with Verilator 5.046, and the
reduced one also with Icarus 13, which reads copies of the fakeram models
without their specify blocks because it cannot parse them. It takes about two
and a half minutes on three cores. The results are from one run of this
version of the RTL.

=================== ======= ========== ========= ========================
run                 lanes   REDUCED    CHECK     result
=================== ======= ========== ========= ========================
ci                  2       1          0         3961 passed, 0 failed
ci_check            2       1          1         4082 passed, 0 failed
ci_four_state       2       1          0         1512 passed, 0 failed
stack_a             4       0          0         5977 passed, 0 failed
stack_a_check       4       0          1         6216 passed, 0 failed
stack_b             5       0          0         6077 passed, 0 failed
stack_b_check       5       0          1         6358 passed, 0 failed
=================== ======= ========== ========= ========================

It then plants one bug at a time in a copy of the RTL and expects the
testbench to fail.

============ ================================================ ==================================
run          planted bug                                      caught by
============ ================================================ ==================================
bug_credit   lane returns no credit for odd op codes          host cannot give its commands
bug_flush    bank keeps its command flits when the lsu resets responses for tags not outstanding
bug_hazard   bank ignores pending destinations                wrong read data
bug_ecc      SECDED decoder never corrects                    wrong data with status CORRECTED
bug_abort    lsu never answers ABORT                          host cannot give its commands
============ ================================================ ==================================

``bug_flush`` runs on a full-size two-lane stack. The reduced ``lsu`` has
four ids per bank, which the bank's response buffers can always hold, so no
command flit is left in a bank when the compute die resets.

``make rtl-lint`` checks that the committed die tops match ``gen_tops.py``,
and reads both die tops of every configuration with ``verilator --lint-only
-Wall`` (waivers in ``lint.vlt``) and with Yosys ``read_slang``.

Bond model
~~~~~~~~~~

The generated ``stack`` module has these ports of its own besides the host
ports. Each is a vector with one bit per lane.

=================== ====== ===================================================
port                dir    effect while bit ``k`` is high
=================== ====== ===================================================
``flip_rd``         in     every ``rd_data`` word of lane link ``k`` has bit 5
                           inverted
``flip_wr``         in     every ``wr_data`` word of lane link ``k`` has bit 3
                           inverted
``flip_rd_twice``   in     every ``rd_data`` word of lane link ``k`` has the
                           two top bits of its operand inverted
``flip_wr_twice``   in     every ``wr_data`` word of lane link ``k`` has the
                           two top bits of its result inverted
``mon_<field>``     out    the bond signal ``<field>`` of lane link ``k`` or
                           LSU link ``k`` as the receiving die sees it
=================== ====== ===================================================

What is not covered
~~~~~~~~~~~~~~~~~~~

* Both clocks are one signal in the testbench. Skew between ``clk_core`` and
  ``d2d_clk_mem`` is left to the flat STA of the dies.
* Resets are asserted only one die at a time and never overlap.
* Only the RTL is simulated here, and timing is left to the block and die
  flows. No netlist of the current RTL has been simulated. The power flow ran
  this testbench on the routed netlists of an earlier RTL (specification,
  section "Supply pattern and IR drop").
* A lane link going down while its bank's LSU link stays up cannot happen in
  this stack, because the lanes and the ``lsu`` share ``rst_core_n``. The bank
  then drops its pending operations without answering them, which would leave
  the ``lsu`` waiting.

Simulation notes
----------------

The behavioural fakeram models OR the write data into the stored word
instead of replacing it. ``sram_1rw`` clears the addressed word on the
falling edge before each write, outside synthesis, so that the models behave
like a RAM. Read data is used only in the cycle after a read, never after a
write, so the cleared word is never seen.

In the bond model every data signal crossing the bond has a 10 ps delay and
the forwarded clock none, because the forwarded clock reaches the memory die
a few delta cycles after ``clk_core``, and data launched on the compute die
would otherwise race it.
