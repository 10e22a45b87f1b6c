Clock and reset plan
====================

Two PLLs make every clock of the device from the 25 MHz board reference. The
upper-left PLL gives ``alloc_clk``, ``ctrl_clk`` and the 300 MHz transmit edge
clock of the left side, and the upper-right PLL gives the transmit edge clock of
the right side. Each side receives on the 300 MHz clock that its MAC ASIC
forwards. Every edge clock passes an ECLKSYNCB, feeds the X2 gearing of its
lanes, and is halved by a CLKDIVF into the 150 MHz clock of the logic behind the
gearing. A sequencer on ``ctrl_clk`` stops and restarts each edge clock so that
the divider and the gearing start in step, and only then lets the side's link
logic out of reset. The clock tree is ``clock_tree`` and the gearing
``link_io``, both inside ``olt_io``, which ``olt_top`` instantiates with the
slices and the control block.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 22 40 12 26

   * - Clock
     - Source
     - Frequency
     - Drives
   * - ``ref_clk``
     - board clock buffer on B3
     - 25 MHz
     - both PLLs
   * - ``alloc_clk``
     - upper-left PLL, CLKOS
     - 75 MHz
     - the four slices and their scrub
   * - ``ctrl_clk``
     - upper-left PLL, CLKOS2
     - 50 MHz
     - register bus, error log, restart sequencers
   * - ``tx_eclk_l``, ``tx_eclk_r``
     - CLKOP of the side's PLL through an ECLKSYNCB
     - 300 MHz
     - ODDRX2F of the side, forwarded clock included
   * - ``tx_clk_l``, ``tx_clk_r``
     - CLKDIVF of the side's ``tx_eclk``
     - 150 MHz
     - record FIFO read, framing
   * - ``rx_eclk_l``, ``rx_eclk_r``
     - forwarded clock on a PCLK pin through an ECLKSYNCB
     - 300 MHz
     - IDDRX2F of the side
   * - ``rx_clk_l``, ``rx_clk_r``
     - CLKDIVF of the side's ``rx_eclk``
     - 150 MHz
     - lane alignment, CRC check, descriptor FIFO write, time base count
   * - ``qspi_sck``
     - host, on the PCLK pin C17 into the primary clock network
     - up to 25 MHz, only during a transfer
     - QSPI target shift logic

Every pair of these clocks is treated as unrelated, including the outputs of one
PLL, so every transfer between them goes through a synchronizer (see `Clock
crossings`_).

PLLs
----

Both PLLs run their VCO at 25 MHz x 12 x 2 = 600 MHz with CLKOP as feedback.
The settings are CLKI_DIV 1, CLKFB_DIV 12 and FEEDBK_PATH "CLKOP", and every
output used has CPHASE 1 and FPHASE 0. Dynamic phase shift, standby and the
PLL reset are tied off, and CLKOS3 is left unused.

.. list-table::
   :header-rows: 1
   :widths: 22 20 30 28

   * - PLL
     - Site
     - Input
     - Outputs
   * - ``u_pll_left``
     - EHXPLL_UL
     - ``ref_clk`` on B3, the PLL's dedicated input in bank 0
     - CLKOP /2 = 300 MHz (``tx_pll_l``), CLKOS /8 = 75 MHz
       (``alloc_clk``), CLKOS2 /12 = 50 MHz (``ctrl_clk``)
   * - ``u_pll_right``
     - EHXPLL_UR
     - ``ref_clk`` through a DCCA and the primary clock network
     - CLKOP /2 = 300 MHz (``tx_pll_r``)

The sites are fixed with BEL attributes. Note that the branch of ``ref_clk``
that reaches the DCCA runs over about a dozen fabric wires from B3, because B3
is not a PCLK pin.

Edge clocks and dividers
------------------------

A side has two CLKDIVF. CLKDIV0 takes ECLK0 and CLKDIV1 takes ECLK1 of either
bank of the side, so the transmit and receive edge clocks of a side must use
different ECLK numbers. nextpnr-ecp5 0.11.1 gives each bank's first edge clock
ECLK0 and places a CLKDIVF by that number, so with the transmit lanes alone in
bank 7 (or 2) and the receive lanes alone in bank 6 (or 3), both dividers of a
side ask for CLKDIV0 and packing stops with ``failed to route bank 2 ECLK0 to
X126/Y46/CLKDIV0.CLKI``. The forwarded transmit clock of each side is therefore
placed in the receive bank. Its ODDRX2F gives the transmit edge clock users in
both banks, so it holds ECLK0 of both, and the receive edge clock takes ECLK1
and CLKDIV1. nextpnr hands out the numbers in cell name order, so the ODDRX2F
instances ``u_fclk_l`` and ``u_fclk_r`` must keep names that sort before
``u_link_l`` and ``u_link_r``. Bank 7 (or 2) takes ECLK0 from the ECLKSYNCB of
bank 6 (or 3) through its neighbour edge-clock input, and the skew this adds
between the transmit clock and its lanes is budgeted in *Interface*, Record
links.

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 22 18

   * - Edge clock
     - Source
     - ECLKSYNCB
     - ECLK used
     - Divider
   * - ``tx_eclk_l``
     - upper-left CLKOP
     - ECLKSYNC0_BK6
     - banks 6 and 7, ECLK0
     - CLKDIV0 left
   * - ``rx_eclk_l``
     - ``rx_fclk_l`` (PCLKT6_1)
     - ECLKSYNC1_BK6
     - bank 6, ECLK1
     - CLKDIV1 left
   * - ``tx_eclk_r``
     - upper-right CLKOP
     - ECLKSYNC0_BK3
     - banks 2 and 3, ECLK0
     - CLKDIV0 right
   * - ``rx_eclk_r``
     - ``rx_fclk_r`` (PCLKT3_1)
     - ECLKSYNC1_BK3
     - bank 3, ECLK1
     - CLKDIV1 right

Every IDDRX2F, ODDRX2F and its reset take the edge clock, the matching CLKDIVF
output and the divider's reset. The forwarded transmit clocks are sent as the
pattern 1, 0, 1, 0, so they are edge aligned with the data. Each receive lane
passes a DELAYG with ``DEL_MODE`` ``"ECLK_CENTERED"`` before its IDDRX2F,
which delays the data by about the receive edge clock's insertion delay
(*Interface*, Descriptor links). The receive lanes share their bank with the
receive clock pin, so no lane takes its edge clock from the neighbouring bank.
The DELAYG carries ``DEL_VALUE`` ``"DELAY0"``, the vendor's string form, which
nextpnr skips. Synthesis writes every parameter into the netlist, and a numeric
``DEL_VALUE`` of 0 would replace the mode's 11 taps with none.

Resets
------

Each domain has a ``reset_sync`` of three flip-flops, asserted asynchronously
and released on the domain's clock. Lock also passes through a two-stage
synchronizer in ``alloc_clk`` and ``ctrl_clk``, so reset stays asserted for the
first edges of those clocks after lock. This way a reset synchronizer whose
input was low from time zero, and so saw no falling edge in simulation, still
enters reset. The design relies on the state that the bitstream sets at
configuration: every flip-flop at its reset value (0 where it has none), every
RAM word at zero (a good word in every SECDED table, and weight 2 with profile
0 in the weight table), and the profile table at the values of *Profiles*.

.. list-table::
   :header-rows: 1
   :widths: 17 30 21 32

   * - Reset
     - Asserted while
     - Synchronizer
     - Notes
   * - ``alloc_rst``
     - ``rst_n`` low, upper-left PLL unlocked
     - ``u_alloc_rst`` on ``alloc_clk``, after ``u_alloc_locked``
     - all four slices with their scrub, and the slice registers. The last
       stage is copied once per slice and once for the time base and the
       control block, and every copy leaves reset on the same edge.
   * - ``ctrl_rst``
     - ``rst_n`` low, upper-left PLL unlocked
     - ``u_ctrl_rst`` on ``ctrl_clk``, after ``u_ctrl_locked``
     - control block only
   * - sequencer reset
     - ``rst_n`` low, upper-left PLL unlocked
     - ``u_restart_rst`` on ``ctrl_clk``
     - own synchronizer, so a control reset alone leaves the link clocks
       running
   * - ``tx_rst`` of a side
     - ``rst_n`` low, the side's PLL unlocked, or its sequence not finished
     - ``g_side[s].u_tx_rst`` on ``tx_clk``
     - the lanes finish the block in progress, then send zeros
   * - ``tx_lost`` of a side
     - the side's PLL unlocked
     - ``g_side[s].u_tx_lost`` on ``tx_clk``
     - holds the lanes' ODDRX2F in reset and clears the lane registers
   * - ``rx_rst`` of a side
     - ``rst_n`` low, or the side's forwarded clock not seen, or its sequence
       not finished
     - ``g_side[s].u_rx_rst`` on ``rx_clk``
     - a receive reset is a loss of lock on both ports of the side
   * - time base reset of a side
     - ``rst_n`` low
     - ``g_side[s].u_rx_time_rst`` on ``rx_clk``
     - ``chan_time`` counts the forwarded clock and reports ``side_alive``, so
       it must stay out of the receive reset that ``side_alive`` ends
   * - ``qspi_rst``
     - ``rst_n`` low
     - none
     - not synchronized, because ``qspi_sck`` runs only during a transfer
   * - QSPI shift reset
     - ``qspi_cs_n`` high, or ``qspi_rst``
     - none
     - clears the target's shift register, bit counter and output enable,
       and is released while ``qspi_sck`` is stopped
   * - FIFO partner reset
     - either side of an asynchronous FIFO in reset
     - ``sync_rd_reset_req`` and ``sync_wr_reset_req`` in each
       ``async_fifo``
     - the reset request stays up until the partner acknowledges it, so each
       side sees a stretched copy and both pointers are held until both
       sides are out of reset

The synchronizers above sit inside ``clock_tree`` (with ``g_side[0]`` the left
side and ``g_side[1]`` the right) and inside each ``async_fifo``.

Restart sequence
----------------

``clock_restart`` has one instance for each of the four edge clocks. Each runs
the steps below after its reset ends and again whenever its clock comes back:
``side_alive`` for a receive clock, the PLL lock for a transmit clock, both
synchronized into ``ctrl_clk``. When the clock goes away, the link reset is
asserted at once and nothing else happens until it returns. A receive
sequencer's own reset stops its edge clock and resets the divider at once. A
transmit sequencer's reset leaves its edge clock running, so that the lanes
finish the block in progress, and the Stop step follows one cycle after the
reset ends. A loss of block lock
on one port never starts a sequence, because the sequencer has no input from
the ports.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Step
     - ``ctrl_clk`` cycles
     - Outputs
   * - Stop
     - 4
     - ECLKSYNCB STOP high
   * - Divider reset
     - 4
     - STOP high, CLKDIVF and gearing reset high
   * - Release
     - 4
     - STOP high, reset low
   * - Start
     - 4
     - STOP low
   * - Run
     -
     - link reset released if the clock is still present

The edge clock is stopped for 12 cycles (240 ns), well under the 64
``alloc_clk`` cycles (853 ns) after which ``chan_time`` declares a side dead.
The forwarded clock runs on meanwhile, and ``chan_time`` adds the 72 cycles
that the stop hides back into the side's time base (*Specification*, Channel
time and positions). It reads the divider's level between 40 and 67 ns after
STOP rises, so the Stop step must last at least four cycles (80 ns), and a
change of the stop's length must be matched in ``chan_time``. If
the clock drops out during a sequence, the sequence is run again. From the
return of a forwarded clock to the end of the receive reset you can expect
about 3.9 us: 256 ``alloc_clk`` cycles for ``side_alive``, then the sequence and
the synchronizers.

Clock crossings
---------------

Every crossing has a row in ``flow/crossings.tsv``, and after place and route
``flow/cdc_check.py`` matches every routed crossing arc to a row by its source
clock, target clock and target cell. An arc that matches no row, or whose
routed delay exceeds the row's bound, fails the check. The rows are these.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 16 10 18

   * - Row
     - From
     - To
     - Method
     - Bound
     - Where
   * - ``desc_fifo_write_pointer``
     - ``rx_clk``
     - ``alloc_clk``
     - Gray pointer
     - 6.667 ns
     - descriptor FIFO
   * - ``desc_fifo_read_pointer``
     - ``alloc_clk``
     - ``rx_clk``
     - Gray pointer
     - 6.667 ns
     - descriptor FIFO
   * - ``desc_fifo_handshake_alloc``
     - ``rx_clk``
     - ``alloc_clk``
     - level
     - 13.333 ns
     - partner reset and acknowledge
   * - ``desc_fifo_handshake_rx``
     - ``alloc_clk``
     - ``rx_clk``
     - level
     - 6.667 ns
     - partner reset and acknowledge
   * - ``record_fifo_write_pointer``
     - ``alloc_clk``
     - ``tx_clk``
     - Gray pointer
     - 6.667 ns
     - record FIFO
   * - ``record_fifo_read_pointer``
     - ``tx_clk``
     - ``alloc_clk``
     - Gray pointer
     - 6.667 ns
     - record FIFO
   * - ``record_fifo_handshake_tx``
     - ``alloc_clk``
     - ``tx_clk``
     - level
     - 6.667 ns
     - partner reset and acknowledge
   * - ``record_fifo_handshake_alloc``
     - ``tx_clk``
     - ``alloc_clk``
     - level
     - 13.333 ns
     - partner reset and acknowledge
   * - ``lock_state``
     - ``rx_clk``
     - ``alloc_clk``
     - level
     - 13.333 ns
     - lock of each port
   * - ``time_count``
     - ``rx_clk``
     - ``alloc_clk``
     - Gray count
     - 6.667 ns
     - channel time base
   * - ``time_activity``
     - ``rx_clk``
     - ``alloc_clk``
     - toggle
     - 13.333 ns
     - forwarded clock activity
   * - ``time_divider_phase``
     - ``rx_clk``
     - ``alloc_clk``
     - level
     - 13.333 ns
     - count parity taken on the falling edge, read only while the edge clock
       is stopped
   * - ``time_restart_gate``
     - ``ctrl_clk``
     - ``alloc_clk``
     - level
     - 13.333 ns
     - receive sequencer's STOP into the time base
   * - ``link_counters``
     - ``rx_clk``
     - ``alloc_clk``
     - Gray count
     - 6.667 ns
     - CRC_ERRORS, LOCK_LOSSES
   * - ``slice_request``
     - ``ctrl_clk``
     - ``alloc_clk``
     - toggle
     - 13.333 ns
     - register access to a slice
   * - ``slice_held_data``
     - ``ctrl_clk``
     - ``alloc_clk``
     - held data
     - 26.667 ns
     - address, write data
   * - ``slice_answer``
     - ``alloc_clk``
     - ``ctrl_clk``
     - toggle, level
     - 20.000 ns
     - acknowledge, error events, link down
   * - ``alloc_reset_state``
     - ``alloc_clk``
     - ``ctrl_clk``
     - level
     - 20.000 ns
     - allocator reset into ``u_sync_alloc_rst``
   * - ``slice_answer_data``
     - ``alloc_clk``
     - ``ctrl_clk``
     - held data
     - 40.000 ns
     - read data, event kinds and ECC address
   * - ``restart_status``
     - ``alloc_clk``
     - ``ctrl_clk``
     - level
     - 20.000 ns
     - ``side_alive`` into the receive sequencer
   * - ``qspi_request``
     - ``qspi_sck``
     - ``ctrl_clk``
     - toggle
     - 20.000 ns
     - command request
   * - ``qspi_held_command``
     - ``qspi_sck``
     - ``ctrl_clk``
     - held data
     - 40.000 ns
     - opcode, address, write data
   * - ``qspi_answer``
     - ``ctrl_clk``
     - ``qspi_sck``
     - toggle
     - 40.000 ns
     - answer acknowledge
   * - ``qspi_answer_data``
     - ``ctrl_clk``
     - ``qspi_sck``
     - held data
     - 80.000 ns
     - answer status and read data
   * - ``link_reset_assert``
     - ``ctrl_clk``
     - ``rx_clk``, ``tx_clk``
     - reset
     - 6.667 ns
     - sequencer into the link reset synchronizers

A Gray bound is the skew of the bus against the shorter of its two periods. A
level or reset bound is the worst path against one destination period. Held
data must be stable for two destination cycles before its request is seen.

Each held row matches only the registers that take its held words, and the
reset row only the link reset synchronizers, so an arc from the other clock
into any other register fails as unlisted, even when its delay is short. The
rows give the flop names after synthesis, which can differ from the RTL. If
synthesis renames one of these flops, the check fails and you must rename the
row. The flow unit suite runs the check on one routed arc of each row and on
arcs that skip every synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Row
     - Target registers
   * - ``scrub_settings``
     - ``scrub_enable``, ``scrub_interval`` in ``slice_regs``
   * - ``slice_held_data``
     - ``cfg``, ``rt_step``, ``slice_rdata`` and the weight, profile, divider,
       view, read-back, index and statistics registers in ``slice_regs``, and
       bit 6 of ``cfg.quantum_bytes``, which synthesis names
       ``u_enqueue.quantum``
   * - ``slice_answer_data``
     - ``resp_rdata``, ``event_detail``, ``event_pending``, ``ecc_latched`` in
       ``ctrl_block``
   * - ``qspi_held_command``
     - ``access_write``, ``access_addr``, ``access_wdata`` in ``ctrl_block``
   * - ``qspi_answer_data``
     - ``out_shift`` in ``qspi_target``, most of whose bits synthesis names
       after the ``resp_error``, ``done_tgl`` or ``sync_resp_ack`` logic
   * - ``link_reset_assert``
     - the stages of ``u_rx_rst`` and ``u_tx_rst``, whose last stage synthesis
       names after the slice's ``rx_rst`` or ``tx_rst``

The scrub has no crossing of its own. It runs on ``alloc_clk`` in each slice,
its settings are slice registers reached through ``slice_request`` and
``slice_held_data``, and its counts and error events return through
``slice_answer`` and ``slice_answer_data``.

Simulation models
-----------------

The models in ``sim/ecp5/`` stand in for the ECP5 primitives in simulation
only. Synthesis reads the Yosys black boxes instead. They run in Icarus
(``-g2012 -y sim/ecp5 -Y .v``) and in Verilator (``--timing --timescale
1ns/1ps -y sim/ecp5 +libext+.v``); the timescale option is needed because the
PLL model sets its own time unit. Their latencies are their own and not those
of the silicon, which does not matter because the receive logic hunts for word
alignment. Settings that a model does not cover stop the simulation with an
error.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Model
     - Behaviour checked by the unit tests
   * - EHXPLLL
     - An output runs at the reference frequency x CLKFB_DIV x feedback divider /
       (CLKI_DIV x output divider). Its phase is (CPHASE + FPHASE / 8) VCO periods
       after the feedback output's, and the feedback output rises with CLKI.
       LOCK is unknown until the first reference edge, rises on the 17th rising
       reference edge once 16 periods agree within 1 %, and falls with all
       outputs within three periods when the reference stops. Dynamic phase
       shift and FEEDBK_PATH "USERCLOCK" are not modelled.
   * - ECLKSYNCB
     - STOP is taken on falling edges of ECLKI and acts from the second falling
       edge after it changes, so ECLKO never has a short pulse.
   * - CLKDIVF
     - DIV "2.0" only. CDIVX is low while RST is high and rises on the first CLKI
       rising edge after RST falls. ALIGNWD is not modelled.
   * - DELAYG
     - DEL_MODE "ECLK_CENTERED" with DEL_VALUE "DELAY0" only. Z follows A with no
       delay, because the clock models add no insertion delay either.
       ``olt_io_tb`` checks the pass-through on every receive lane, and
       ``delayg_tb`` checks that other settings stop the simulation.
   * - IDDRX2F
     - D is sampled on both ECLK edges. The four bits sampled from one SCLK
       rising edge up to the next are presented on Q3 to Q0 at that next SCLK
       rise, Q0 earliest. RST clears the outputs. ALIGNWD is not modelled.
   * - ODDRX2F
     - The word on D3 to D0 at one SCLK rising edge leaves from the next SCLK
       rise, D0 first, one bit per half ECLK period. RST clears the output.
   * - DCCA
     - CE is taken while CLKI is low, so gating never cuts a pulse.

Tests
-----

``tb/unit/top/run.sh`` lints each unit of this plan and each model, checks that
the pin plan and LPF regenerate unchanged, feeds the pin generator five bad
inputs, and runs four testbenches in Icarus and in Verilator. It prints
``N passed, N failed`` and exits non-zero on any failure.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Testbench
     - What it shows
   * - ``ecp5_models_tb``
     - Each model against the table above: PLL frequencies within 0.1 %, phase
       to 1 ps, lock and loss of lock, STOP timing, divider phase after reset,
       gearing bit order and latency, clock gating.
   * - ``clock_restart_tb``
     - Step order, stop window, no run without a clock, a restart for a
       returning clock and a second one for a clock that drops out during the
       first, reset in mid-run.
   * - ``olt_io_tb``
     - Power-on with ``rst_n`` held low from time zero, all clock frequencies,
       every lane of both sides in both directions with the forwarded clocks
       100 ppm apart, and a 5 us stop of the left forwarded clock during which
       the right side keeps receiving without a gap.
   * - ``delayg_tb``
     - The DELAYG model passes its one accepted setting, and stops with its
       message on a numeric ``DEL_VALUE`` of 0 and on ``DEL_MODE``
       ``"ECLK_ALIGNED"``. Each setting is a build of its own.

The script also checks itself: a copy of the IDDRX2F model with its bit order
reversed must make ``ecp5_models_tb`` fail, and a copy of the DELAYG model
without its refusals must fail both refusal checks.
