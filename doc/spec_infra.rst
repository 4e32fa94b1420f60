Host port, FIFOs, resets and control
====================================

These units connect the core to the link and to software. The host port
(``dru_host_if``) holds the registers of the west edge on ``clk_cxl``. Two
asynchronous FIFOs carry requests into ``clk_core`` and whole response lines
back out. The APB registers (``dru_apb_regs``) run on ``pclk`` and talk to
the core control (``dru_core_ctrl``) through level handshakes. The top level
(``dru``) holds the five reset synchronizers and wires the units as the
specification's unit interface table gives them.

Host port
---------

Requests
~~~~~~~~

The request inputs go straight into a capture register that is loaded in
every cycle. A captured word counts as a request only if
``host_req_ready`` was high in the cycle it was sampled, and it is written
into the request FIFO at the next edge. Only the synchronous reset gate
sits between the ports and the flops, so nearly all of the 550 ps that the
input budget leaves is wire (synthesis estimates 477 ps of slack).

``host_req_ready`` is a flop, so it must be granted one cycle ahead. It is
set for the next cycle when::

    used + captured + ready <= 7

where ``used`` is the FIFO's fill as its write side sees it (``wr_used``,
0 to 8), ``captured`` is a request waiting in the capture register and
``ready`` is the current value of the flop. The last term stands for a
request that may be taken under the current grant. The rule lets the FIFO
fill to all 8 entries. A host that sends in every cycle against a reader
on an equal clock that takes a request per cycle is never held off (999
requests in 1,000 cycles in the unit bench). An assertion in
``dru_host_if`` checks that every captured request finds room.

The flop is cleared by ``cxl_reset`` or the request FIFO's write-side
reset, and a captured request is dropped then. Because the flop clears
only on the edge after the synchronized reset rises, the port output is
the flop ANDed with the inverse of the same reset, so ready is already low
on that edge (see Resets).

Responses
~~~~~~~~~

The response FIFO holds whole lines. When the output register is empty,
or its beat is taken and it is beat 1, the port pops the next line. Beat 0
goes into the output register and the upper 256 bits into a second
register, and beat 1 follows at the next edge on which the host is ready.
``host_rsp_last`` is computed when beat 1 is loaded (beat 1 of line 15).
Every response output comes from a flop and holds while the host is not
ready. ``host_rsp_valid`` alone is also gated with the resets (Port
behaviour around a reset).

``host_rsp_ready`` is the one input that cannot go straight into a flop,
because the protocol decides at the same edge whether the beat moves on.
It drives the load enable of the output and upper registers (about 530
flops) and the pop of the response FIFO. Synthesis estimates 166 ps of
slack on this path, with its buffer tree, inside the 550 ps left by the
port budget.

A popped line lives only in ``dru_host_if``. ``cxl_reset`` clears it. In a
core reset (``core_reset_cxl``, which reaches the port as the request
FIFO's write-side reset) the port finishes a line whose beat 0 the host has
taken, with beat 1 and its own data, and withdraws a beat 0 that is still
waiting: ``host_rsp_valid`` falls with the synchronized reset and the
output register empties on the next edge. Nothing is popped until the
reset ends. The line belongs to a request that the reset loses, and the
host may already be reusing its tag once the reset is over.

FIFOs
-----

.. list-table::
   :header-rows: 1

   * - FIFO
     - write clock
     - read clock
     - entries
     - word
     - pointers
   * - ``dru_req_fifo``
     - ``clk_cxl``
     - ``clk_core``
     - 8
     - 42 bits {seg, page, tag}
     - 4-bit Gray
   * - ``dru_rsp_fifo``
     - ``clk_core``
     - ``clk_cxl``
     - 4
     - 525 bits {poison, line, tag, data}
     - 3-bit Gray

Each pointer is kept in binary and in Gray code, both as flops, and only
the Gray copy crosses through ``dru_sync``. Full and empty are compared
against the synchronized copy, so both are conservative. The words are
flops written on the write clock and read through a mux on the read
pointer. A word is stable for at least two read-clock edges before the
synchronized write pointer exposes it.

The words hold no reset. After one side enters reset, the other side can
still pop for one or two cycles until its own reset arrives, and words
cleared under it would be handed on as zeros. With the words left alone,
such a pop returns a real word written before the reset, which the reset
then discards downstream.

Four lines of response buffering cover the round trip of the pointers. A
line written at a core edge is visible at the host port after about three
``clk_cxl`` cycles, and its free entry is seen back in the core about
three cycles after the pop. Four entries allow about a line every two
cycles, which is also the rate of the port (two beats a line) and twice
the rate of two engines.

Resets
------

Each reset pin passes through a ``dru_reset_sync`` in every domain that
uses it. The synchronizer is two plain flops without a reset, so assertion
and release are both synchronous. Its output is an active-high level that
every other flop of the domain uses as a synchronous reset. In
``scan_mode`` the output is the inverted pin.

.. list-table::
   :header-rows: 1

   * - signal
     - pin
     - clock
     - resets
   * - ``core_reset``
     - ``rst_core_n``
     - ``clk_core``
     - core units, core sides of both FIFOs
   * - ``cxl_reset``
     - ``rst_cxl_n``
     - ``clk_cxl``
     - ``dru_host_if``, cxl sides of both FIFOs
   * - ``apb_reset``
     - ``presetn``
     - ``pclk``
     - ``dru_apb_regs``
   * - ``core_reset_cxl``
     - ``rst_core_n``
     - ``clk_cxl``
     - cxl sides of both FIFOs, ``host_req_ready``, a beat 0 waiting at the host port
   * - ``cxl_reset_core``
     - ``rst_cxl_n``
     - ``clk_core``
     - core sides of both FIFOs, and ``cxl_reset`` of the core units

Each side of a FIFO is reset by the OR of its own domain's reset and the
other pin synchronized into its clock (``cxl_reset | core_reset_cxl`` on
the cxl side, ``core_reset | cxl_reset_core`` on the core side). Both
sides therefore restart from pointer 0 on every pulse of either pin.

Port behaviour around a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The synchronized reset rises after the second edge of the domain's clock
that follows the pin's fall, and the flops clear on the third. A port
flop alone would therefore still offer a transfer on the third edge. We
gate each handshake output that a reset must close with the synchronized
reset that applies, after its flop:

.. list-table::
   :header-rows: 1

   * - output
     - gated with
     - in
   * - ``host_req_ready``
     - ``cxl_reset | core_reset_cxl``
     - ``dru_host_if``
   * - ``host_rsp_valid``
     - ``cxl_reset``, and ``cxl_reset | core_reset_cxl`` while beat 0 is offered
     - ``dru_host_if``
   * - ``mem_req_valid``
     - ``memory_port_reset`` (its own synchronizer of ``rst_core_n``)
     - ``dru_fetch``
   * - ``apb_pready``
     - ``apb_reset``
     - ``dru_apb_regs``

The two host gates act only outside ``scan_mode``. In test mode the pins
reach the flops directly, which then clear on the first edge, and the gate
would put ``rst_core_n``, timed on ``clk_core``, onto ``host_req_ready``,
which is timed on ``clk_cxl``. The logic behind each port still sees the
flop, and a handshake that meets the gate is dropped with the rest of the
domain's state.

Counted in edges of the port's clock from the pin's change, the ports
then behave as follows:

.. list-table::
   :header-rows: 1

   * - port
     - low from
     - taken again on
   * - ``host_req_ready`` (``rst_cxl_n`` or ``rst_core_n``)
     - after edge 2
     - edge 4 after release
   * - ``host_rsp_valid`` (``rst_cxl_n``)
     - after edge 2
     - as soon as a line is written
   * - ``host_rsp_valid``, beat 0 (``rst_core_n``)
     - after edge 2
     - as soon as a line is written
   * - ``mem_req_valid`` (``rst_core_n``)
     - after edge 2
     - as soon as a read is issued
   * - ``apb_pready`` (``presetn``)
     - after edge 2
     - edge 3 after release

A metastable first stage can add one edge to each figure, so a request
held from the release is taken on edge 5 at the latest. ``presetn`` alone
leaves the host port open, and a waiting request is taken on edge 1.

The gate adds one gate level after the flop. At 833 ps the memory port
keeps 183 ps inside the block, and ``core_reset`` reaches the port through
the test-mode bypass and its tree, so ``mem_req_valid`` is gated by a
synchronizer of its own beside the port (Memory port registers in the
fetch unit's notes). The
two host outputs are not among the latest paths, and a plain timing of
the netlist with ideal clocks leaves them more than 340 ps.

The assertions in the RTL are held off until their domain has seen its
synchronized reset once. A register that sets on the reset, outside
synthesis, arms them, so a random start state does not trip them before
the reset has acted.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

Let ``T`` be the period of the slower clock that sees a pin. We need a
pulse that every synchronizer catches, both FIFO sides held together,
and each side's copy of the other pointer settled to 0 before it leaves
reset.

- A pulse longer than ``T`` spans at least one edge of each clock, so each
  synchronizer catches it and holds its output for at least
  ``L / T - 1`` cycles.
- The two synchronized copies of one pin assert up to two cycles apart
  (one for the clocks' phase and one for a metastable first stage).
- A pointer reset by one side reaches the other side's comparison after
  its two synchronizer stages, three cycles at most.
- A side must therefore stay in reset for at least 2 + 3 = 5 cycles after
  its own reset asserts, so ``L >= 6 T``.

.. list-table::
   :header-rows: 1

   * - pin
     - clocks
     - needed
     - specified
     - margin
   * - ``rst_core_n``
     - ``clk_core``, ``clk_cxl`` (1 ns)
     - 6 ns
     - 16 ns
     - 10 cycles
   * - ``rst_cxl_n``
     - ``clk_cxl``, ``clk_core`` (1 ns)
     - 6 ns
     - 16 ns
     - 10 cycles
   * - ``presetn``
     - ``pclk`` (10 ns)
     - 20 ns
     - 40 ns
     - 2 cycles

The core units reset in one edge because every flop resets synchronously,
so the FIFOs set the figure for the two fast pins. The 16 ns leaves room
for the clocks' phase and for the core's handshakes. For ``presetn`` we
need the pulse caught (10 ns) and ``inval_req`` seen low by the core for at
least one ``clk_core`` cycle, which the two stages of ``apb_reset`` give.

A pulse shorter than one period may be caught in one domain and missed in
the other. The FIFO testbench has a run with a 0.7 ns pulse, which must
and does fail with stale and repeated words.

APB registers and core control
------------------------------

The register map is in the interface note (Quenepa-DRU interface, APB
registers). The choices left open there are these:

- An address is mapped only if it equals a register offset exactly, so
  ``0x001`` or ``0x022`` answer with ``pslverr``. ``pslverr`` comes with
  ``pready``.
- ``pstrb`` applies to ``CTRL``, ``TABLE_BASE_LO``, ``TABLE_BASE_HI`` and
  ``INVAL_PAGE``. A write to ``INVAL_CMD`` with bit 0 or bit 1 set starts a
  command while ``inval_busy`` is clear, and a write with neither does
  nothing. Bit 1 (``all``) wins when both bits are set.
- ``INVAL_CMD`` copies ``INVAL_PAGE`` into the command, so software may
  rewrite ``INVAL_PAGE`` while a command runs.
- Reads and writes complete without wait states, except counter reads,
  which take four.
- ``pready`` is ``~apb_reset`` gated with the counter read, and
  ``prdata`` is a mux of the registers. Both are combinational from the
  APB inputs, which the 4 ns budgets at 10 ns allow.

Handshakes
~~~~~~~~~~

Three levels cross from ``pclk`` into ``clk_core`` and three back, each
through ``dru_sync``. The data beside a request is held stable from before
the request rises until the acknowledge falls.

.. list-table::
   :header-rows: 1

   * - request
     - data
     - acknowledge
     - core action
   * - ``enable``
     - ``table_base``
     - ``enabled``
     - the core's ``enable`` follows the synchronized level, and ``table_base`` is captured on its rise
   * - ``inval_req``
     - ``inval_all``, ``inval_page``
     - ``inval_ack``
     - the command is captured, run through the metadata cache's own four-phase handshake, and acknowledged
   * - ``snap_req``
     - none
     - ``snap_ack``
     - the six counters are copied into ``snapshot``, which is held until the request falls

``STATUS.inval_busy`` is ``inval_req | inval_ack`` as ``pclk`` sees
them, and a new command waits until both are low.

When ``presetn`` drops ``inval_req`` in mid-command, the core still
completes the command with the metadata cache, as the interface requires,
but marks it abandoned and does not acknowledge it. A command that
software issues after the reset therefore waits for the first to drain and
is never taken as done by it. ``STATUS.inval_busy`` reads 0 during the
remainder of an abandoned command.

A core reset clears the core's enable and invalidation handshakes while
the APB side may still hold a request. The core then starts over from the
held request: it captures ``table_base`` again (``enable`` is still set)
and reruns a pending invalidation. The snapshot handshake keeps its state
through a core reset (``snap_ack`` and ``snapshot`` have no reset), so a
snapshot is held from the acknowledge until the request falls whatever the
reset does. ``snap_ack`` settles from ``presetn``, which holds ``snap_req``
low.

A reset of the requesting side must not change the data either, because
the core may act on its synchronized copy of a request for up to three
``clk_core`` cycles after ``presetn`` has dropped it (in its first cycle
after a core reset, for example). ``inval_all`` and ``inval_page`` are
therefore not cleared by ``presetn`` and change only with a new command.
``table_base`` is a register that software reads, and ``presetn`` clears
it with ``enable``. The core can capture it in that window, but enable
falls in the core two cycles later, before a request can cross the request
FIFO after the core reset, and the base is captured again on the next
rise.

Counters
~~~~~~~~

The core control registers each event pulse once and then adds it, so a
count lags its event by two cycles. ``count_err`` is summed over the
engines. A counter read raises ``snap_req`` in its first access cycle and
captures the selected snapshot word when the synchronized ``snap_ack``
rises. The read ends one ``pclk`` cycle later.

A core reset clears the counters but not the snapshot. A read whose
snapshot the core took before the reset acted returns that count, and may
end while the core is still in reset. A read whose request the core sees
during the reset is acknowledged after it with the cleared counters, and
reads 0.

Memory wrappers
---------------

Each wrapper holds its macro as ``u_macro`` and gates the macro's enables
with ``scan_en``. For the two single-port macros we gate ``ce_in`` alone,
because the macro ignores ``we_in`` while ``ce_in`` is low. The history
macro gets both ``ren_in`` and ``wen_in`` gated.

The simulation models in ``tb/models`` carry the macros' exact pin names.
The single-port models read before they write and register ``rd_out`` on
the edge that takes ``ce_in``. The register file registers ``rdata_out`` on
``rclk`` with ``ren_in`` and writes the bits selected by ``wmask_in`` on
``wclk``.

Register banks that hold their value in most cycles are clocked through
``dru_clock_gate`` (Specification, Clock gating).

Crossings
---------

.. list-table::
   :header-rows: 1

   * - from
     - to
     - scheme
   * - Gray pointers ``wr_gray``, ``rd_gray`` of both FIFOs
     - ``u_*_gray_sync``
     - synchronizer
   * - FIFO words ``g_entry[i].word``
     - read-side registers
     - qualified by the synchronized write pointer
   * - ``u_apb_regs``: ``enable``, ``inval_req``, ``snap_req``
     - ``u_core_ctrl/u_apb_sync``
     - synchronizer
   * - ``u_core_ctrl``: ``cfg_inval_ack``, ``enable``, ``snap_ack``
     - ``u_apb_regs/u_core_sync``
     - synchronizer
   * - ``table_base``, ``inval_all``, ``inval_page``
     - ``u_core_ctrl`` registers
     - qualified by the synchronized ``enable`` and ``inval_req``
   * - ``snapshot``
     - ``u_apb_regs/count_data``
     - qualified by the synchronized ``snap_ack``, held through a core reset
   * - reset pins
     - ``u_*_reset_sync``
     - reset

The Gray buses must reach their first stage within one period of the
receiving clock, so that at most one bit is in flight at a sampling edge.
The qualified paths then have at least one period in hand as well. A
qualified word stays as it is through a reset of its source while the
destination may still act on the qualifier (Handshakes), but for
``table_base``, whose capture in that window is never used.

Unit testbenches
----------------

The benches are in ``tests/unit/infra`` and run with
``make -f tests/unit/infra/infra.mk unit-infra``. Each run starts from a
random state of every flop and variable, and checks begin once the first
reset has acted.

.. list-table::
   :header-rows: 1

   * - bench
     - runs
     - checks
   * - ``infra_mem_tb``
     - two seeds
     - all three wrappers on their models against a reference, read before write, masked writes, no read or write while ``scan_en`` is high
   * - ``infra_fifo_tb``
     - ``plain`` and ``reset``, three seeds each, ``clk_core`` at 0.73, 1.0, 1.13 and 1.37 ns
     - numbered words in order and intact, ready and valid low in reset, both sides of each FIFO in reset together for each pulse, no word from before a reset after it, nothing lost without a reset, 60 minimum-length pulses of each pin alone and both together at random phase
   * - ``infra_fifo_tb``
     - ``short`` with ``clk_core`` at 1.002 ns
     - a 0.7 ns pulse, which must fail
   * - ``infra_host_tb``
     - ``traffic``, ``full``, ``reset``, ``first_cycle``
     - requests in order through the FIFO, 8 taken into a full FIFO, beats back to back with correct fields and ``host_rsp_last``, outputs stable while waiting, ``host_rsp_valid`` withdrawn only from a waiting beat 0 in a core reset, no beat 0 offered while ``core_reset_cxl`` is high, resets in mid-traffic, a transfer offered in the first cycle after each reset
   * - ``infra_host_tb``
     - ``core_reset_line``, three seeds, ``clk_core`` and ``clk_cxl`` at 1.0 and 0.998, 0.833 and 1.0, 1.37 and 1.0 ns
     - beat 0 of a request's line 0 waits while a minimum-length core reset loses the request, and a new request reuses its tag 10 ``clk_core`` cycles after the release. The host raises ready before the fall, on edges 1 to 4 after it, in the reset or after the new request. No line of the lost request is taken after edge 2, only the new request's 16 lines come under the tag, every beat 0 taken gets its beat 1 with its own data, and takes on edges 1 and 2 and a withdrawal are all seen
   * - ``infra_apb_tb``
     - ``regs``, ``enable``, ``inval``, ``counters`` (two seeds), ``core_held``
     - reset values, ``pstrb``, read-only writes ignored, ``pslverr`` on seven unmapped addresses, wait states only on counters, base capture on ``enable``, ``presetn`` and core reset in mid-command, counters against counted pulses, counter reads across a core reset give the count if the core acknowledged no later than the edge that raised its reset and 0 otherwise, a counter read started inside a held core reset reads 0 and ends after the release. In every run ``enabled`` and ``inval_ack`` are low one ``clk_core`` edge into a core reset, ``snapshot`` holds while ``snap_req`` and the synchronized ``snap_ack`` are high, and ``inval_all`` and ``inval_page`` hold while the core's synchronized ``inval_req`` is high
   * - ``infra_apb_tb``
     - ``snapshot_sweep`` and ``inval_sweep``, ``clk_core`` at 0.833 and 1.0 ns
     - ``rst_core_n`` falling every 0.3 ns from the first access cycle of a counter read to 50 ns later, for each length from 16 to 40 ns in 1 ns steps (4,175 reads), and a 40 ns ``presetn`` every 0.3 ns from the ``INVAL_CMD`` access to 130 ns later (434 commands)
