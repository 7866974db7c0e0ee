Microarchitecture
=================

This page fixes the modules and the signals between them, so that each unit can be built and
tested on its own. The behaviour at the ports is in the Interface. Module names follow the
specification's unit table. Every module is in ``rtl/`` under its own name, one module per file.

Clock domains and resets
------------------------

.. list-table::
   :header-rows: 1

   * - domain
     - clock net
     - reset
     - modules
   * - core
     - ``core_clk`` (output of the glitch-free mux, whose third leg is scan_clk)
     - ``core_rst_sync_n``
     - adc_capture, gate_unit, slot_mapper, slip_arbiter, slot_tags, bank_rmw, sram_512x32,
       window_dump, peak_fit, track_loop, result_path, config_shadow, core sides of the crossings
   * - sys
     - ``sys_clk_int`` (sys_clk, or scan_clk in scan_mode)
     - ``sys_rst_sync_n`` for packet_port's formatter and ``sys_parse_rst_n``, one edge later, for
       its parser; ``sys_core_rst_sync_n`` (core_rst_n synchronized to sys_clk_int) for config_regs
       and the sys sides of the crossings. Both assert and release at sys_clk edges
     - packet_port, config_regs
   * - fr_fast, fr_slow
     - the frame clocks
     - core_rst_n directly
     - the mux leg enable synchronizers inside clock_reset

All core logic runs on the rising edge. No module but clock_reset and clock_gate touches a clock.

Module list and owners of the interfaces
----------------------------------------

.. list-table::
   :header-rows: 1

   * - module
     - contents
   * - ``los_engine``
     - top: ports, instances, no logic
   * - ``clock_reset``
     - glitch-free mux with a scan leg (``clock_mux``), test mux for the sys clock, reset synchronizers
       (``reset_sync``), mux status back to sys
   * - ``clock_mux``, ``clock_gate``, ``bit_sync``, ``reset_sync``
     - wrappers around kit cells or plain flops, named so that checks can find them
   * - ``config_regs``
     - sys side: register file, command ordering, switch controller, STATUS
   * - ``cdc_handshake``
     - four-phase request and acknowledge carrying one 40-bit word from sys to core
   * - ``config_shadow``
     - core side: pending and active copies, command decode into core events
   * - ``async_fifo``
     - result FIFO, 16 words of 34 bits, Gray pointers
   * - ``packet_port``
     - parser, formatter, read response arbitration
   * - ``adc_capture``
     - input registers for both buses
   * - ``gate_unit``
     - one per channel, two pulses per cycle, pipelined multiply, sum, shift, saturate, with a
       clipped bit per point
   * - ``clip_tracker``
     - clipped flags of the run in progress and of the last closed run, per channel
   * - ``slot_mapper``
     - run control (start, stop, drain), phase accumulator, frame and run counters
   * - ``slip_arbiter``
     - merge of equal slots, routing to macros, tag read and set, transport registers
   * - ``slot_tags``
     - 2,048 run-valid flags in four groups of 512
   * - ``bank_rmw``
     - one per macro: stages A, R, M, W with forwarding and saturating add
   * - ``sram_512x32``
     - wrapper of ``sky130_sram_2kbyte_1rw1r_32x512_8``: write on port 0, read on port 1
   * - ``window_dump``
     - read-back of one channel's window through the read ports
   * - ``peak_fit``
     - one per channel mirror, tracker and snapshot; shared fit sequencer and divider
   * - ``seq_divider``
     - signed restoring divider, one quotient bit per cycle
   * - ``track_loop``
     - PI loop, step selection, reload and recovery after lost results
   * - ``result_path``
     - record assembly, drop counting, FIFO write arbitration with window_dump

Signals between units
---------------------

Names in the table are the port names on both sides. ``c`` is the channel (``tgt`` or ``ref``) and
lane i (0 to 3) is the macro index, that is slot bits [1:0].

config_shadow to the core
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``act_window_log2``, ``pend_window_log2``
     - 4
     - W of the active and pending copies
   * - ``act_frames_m1``, ``pend_frames_m1``
     - 8
     - N-1
   * - ``act_weight_c``, ``pend_weight_c``
     - 24
     - {w1, w0}, signed 12-bit each
   * - ``act_shift_c``, ``pend_shift_c``
     - 4
     - shift
   * - ``cfg_step_fast``, ``cfg_step_slow``
     - 24
     - configured steps (pending copies, read by track_loop at a run start)
   * - ``cfg_step_dirty``
     - 1
     - the configured step of the mode in effect was written since the last run start
   * - ``cfg_loop_enable``, ``cfg_kp``, ``cfg_ki``, ``cfg_setpoint``
     - 1, 4, 4, 27
     - loop settings, pending copy (used when a result arrives)
   * - ``core_mode``
     - 1
     - mode in effect, written by the switch sequence
   * - ``cmd_start``, ``cmd_stop``, ``cmd_drain``, ``cmd_dump``, ``cmd_dump_channel``
     - 1 each
     - one-cycle command pulses; drain abandons the run and empties the pipeline
   * - ``run_load`` (input)
     - 1
     - from slot_mapper: the cycle in which the first pulse of a run is taken; pending becomes
       active at the end of this cycle and ``cfg_step_dirty`` clears

config_shadow acknowledges a command to the sys side when its effect is done: START and STOP when
taken, DUMP when the dump has started, drain when ``core_idle`` is high. A START is taken only while
``core_idle`` is high, so a START that arrives while the slot pipeline still drains the last run waits,
unacknowledged, until the drain ends. It refuses nothing; the sys side checks the state first using
the synchronized ``core_running`` and ``core_dumping``.

slot_mapper to gate_unit, slip_arbiter and others
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``pulse_valid``
     - 2
     - pulse 0 and 1 of this cycle belong to acquisition
   * - ``pulse_new_run``
     - 2
     - pulse belongs to the run that starts in this cycle (selects pending weights in gate_unit)
   * - ``pulse_slot0``, ``pulse_slot1``
     - 11 each
     - slots
   * - ``pulse_run``
     - 2
     - run parity bit of each pulse
   * - ``pulse_final``
     - 2
     - pulse is in the run's last frame
   * - ``pulse_last``
     - 2
     - pulse is the last of its run
   * - ``pulse_first``
     - 2
     - pulse is the first of its run (its access sees every slot empty)
   * - ``run_points``
     - 20
     - pulses in the run that ends with the pulse marked last
   * - ``run_load``
     - 1
     - to config_shadow and track_loop
   * - ``run_first_after_start``
     - 1
     - with run_load: this run is run 0 after START or a switch
   * - ``step_next`` (input)
     - 24
     - from track_loop: step of the run that starts next
   * - ``core_running``, ``core_idle``
     - 1 each
     - acquisition on; pipeline empty, no dump and not running

The mapper's outputs are aligned with the gate unit's points at the input of slip_arbiter. The
pipeline depth between the converter pins and the arbiter is the same for slots and points.

slot pipeline to peak_fit (the write stream)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One entry per lane, driven in the cycle in which the W stage writes the macro. Both channels share
the control fields, since their accesses are identical.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``wr_valid[i]``
     - 1
     - lane i writes this cycle
   * - ``wr_slot[i]``
     - 11
     - slot
   * - ``wr_count[i]``
     - 2
     - points in this access (1 or 2)
   * - ``wr_run[i]``, ``wr_final[i]``, ``wr_last[i]``, ``wr_first[i]``
     - 1 each
     - run parity, last frame, last access of the run, first access of the run
   * - ``wr_sum_c[i]``
     - 32
     - new slot value written
   * - ``wr_points_c[i]``
     - 17
     - signed sum of this access's points
   * - ``wr_run_points``
     - 20
     - valid with the lane that carries wr_last
   * - ``wr_run_clipped``
     - 2
     - clipped flags of the closed run, target in bit 0, valid with the lane that carries wr_last
   * - ``run_abandon``
     - 1
     - the run in progress was abandoned by drain; sent after the pipeline is empty

The lanes of one cycle are in pulse order: an access of an older pulse is never in a later cycle
than one of a younger pulse. Exactly one access per completed run carries wr_last. fit_path
registers every field of the stream, and ``run_abandon`` with it, before any logic reads it, because
the bank pipelines lie across the block.

Clipped flags
~~~~~~~~~~~~~

Each gate_unit registers ``clipped[i]`` with ``point[i]``, set when the shifted sum lies outside
the 16-bit range, from the same comparisons that choose the limit. ``clip_tracker`` in the slot
pipeline sits where the mapper's pulse fields meet the points, at the input of slip_arbiter. For
each channel c it keeps the flag of the run in progress (r) and the flag of the last closed run (k),
and takes the two pulses of a cycle in order, with v, f and l for ``pulse_valid``, ``pulse_first``
and ``pulse_last``::

    a0 = (f[0] ? 0 : r)  | (v[0] & clipped_c[0])
    a1 = (f[1] ? 0 : a0) | (v[1] & clipped_c[1])
    k' = l[1] ? a1 : l[0] ? a0 : k
    r' = a1

So the last pulse's own saturation counts for its run, a boundary between the pulses gives pulse 0
to the old run and pulse 1 to the new one, and a run that a switch or drain abandons has no last
pulse and is cleared by the first pulse of the next run. The clear is not gated by v: the mapper
raises ``pulse_first`` on a pulse that is not valid when a drain meets a boundary, and no valid
pulse of an open run follows it. No flag needs a reset, because each is written before it is read.

The closed run's flags join the write stream as ``wr_run_clipped``, valid with the lane that
carries wr_last, as ``wr_run_points`` is. fit_path registers them with the rest of the stream, and
peak_fit loads them into one register at every ``d_close``, since the run that closes there is the
one fitted next, and returns them as ``fit_clipped_tgt`` and ``fit_clipped_ref``. result_path holds
them with the record and sends them as word 5 bits 28 and 29. ``d_close`` comes 8 cycles after the
last pulse reaches the arbiter input and reads the flag as it was 7 cycles after it, while two last
pulses are at least 25 cycles apart (one frame of 64 slots at a step of 1.25), so the flag read is
always the closing run's.

track_loop and peak_fit
~~~~~~~~~~~~~~~~~~~~~~~

peak_fit gives ``fit_done`` (one cycle) with ``fit_pos_tgt``, ``fit_pos_ref`` (27 bits),
``fit_lost_tgt``, ``fit_lost_ref``, ``fit_filled_tgt``, ``fit_filled_ref``, ``fit_run_index`` (16),
``fit_step`` (24), ``fit_frames_m1`` (8), ``fit_run_points`` (20), ``fit_clipped_tgt``,
``fit_clipped_ref`` and ``fit_dropped`` (a run closed
while the fit of the run before was still busy, so that fit was abandoned and its run has no
result; the run that closed is fitted). track_loop gives ``step_next`` to the mapper, and
``load_index`` and ``load_step`` (index and step of the latest run loaded) to peak_fit, which keeps
them with the run's bank and returns them with the result.

track_loop works on a found reference result in three register stages. The cycle after
``fit_done`` holds the error, the low 16 + ``act_window_log2`` bits of Pref - SETPOINT sign-extended
to 27 bits, with the window of the ``fit_done`` cycle. The next holds the proportional term and the
new integral, a 36-bit sum of the integral and the 35-bit scaled error saturated to 32 bits. The
step is then formed, clamped and written with the integral at the next edge when the result is on
time, so ``step_next`` shows the correction three cycles after ``fit_done``.

track_loop also counts the lost reference results in a row while the loop is enabled. A found
result, a disabled loop and every reload clear the count. With the fourth, track_loop raises
``loop_recovery`` to result_path in the cycle of ``fit_done``, clears the count and sets a pending
flag. The flag makes the next run load a reload, as a step write does, and selects the step for
``step_next`` that the reload will load. A run load in the cycle of ``fit_done`` comes first, so it
does not take the reload, and when it is itself a reload it clears the count before that result is
counted.

For the recovery track_loop keeps ``fit_step`` of the latest found result whose run was loaded at
or after the last reload, with a valid bit that every reload clears. Whether the run came after the
reload follows from ``fit_run_index`` against the latest index and a count of the runs loaded since
the reload (saturating at 3), because a result arrives while its run or one of the next two is the
latest. A result of the latest run itself counts only after a stop. A recovery alone loads the kept
step and sets the integral to 256 times the configured step minus it. Without a kept step, or with
START, a switch or a step write at the same run load, it loads the configured step and clears the
integral.

result_path and the FIFO
~~~~~~~~~~~~~~~~~~~~~~~~

FIFO words are 34 bits: {first, last, data[31:0]}. result_path writes with ``fifo_wr_en`` and
``fifo_wr_data`` and reads ``fifo_wr_free`` (5 bits, free entries, may be less than the truth).
window_dump offers words with ``dump_valid``, ``dump_data``, ``dump_first``, ``dump_last`` and takes
``dump_ready``. A record or dump packet is never interleaved with another. ``loop_recovery`` is held
with the other fields of a result and sent as word 5 bit 31, the clipped flags as bits 29 and 28.

Scan
----

Scan flops replace the functional ones after the floorplan. The RTL declares ``scan_mode``,
``scan_en``, ``scan_in`` and ``scan_out`` at the top and ties ``scan_out`` low. ``scan_mode`` reaches
clock_reset (test muxes, reset bypass); ``scan_en`` reaches the test enable of every clock_gate, so
that gated registers shift. The scan flops' own enables are connected by the flow.

Timing at 90 MHz
----------------

Release 2.0 runs core_clk at 90 MHz (11.111 ns) in the fast mode for the 180 MHz comb pair, on
release 1.1's RTL and outline, and must still meet the 75 MHz limits. The slow and shift modes and
sys_clk do not change. The budgets below are those of the fast mode at ss with the 5% derates, for
both grades.

.. list-table::
   :header-rows: 1

   * - path
     - 90 MHz budget
     - 75 MHz budget
   * - register to register, core_clk
     - 11.111 - 0.333 = 10.778 ns
     - 13.333 - 0.400 = 12.933 ns
   * - SRAM read data, from the falling edge to the capture register
     - 5.556 - 0.333 = 5.222 ns
     - 6.667 - 0.400 = 6.267 ns
   * - converter input to its capture register
     - 11.111 - 6.0 - 0.333 = 4.778 ns
     - 13.333 - 6.0 - 0.400 = 6.933 ns
   * - crossing and reset bounds (set_max_delay)
     - 11.111 ns
     - 13.333 ns
   * - packet port, sys_clk (unchanged)
     - 9.12 ns
     - 9.12 ns

We read the release 1.1 database with the 90 MHz constraints first (run 22 on the runs page,
the release run's final database and sign-off's own parasitics from it, at ss in the fast mode). It
misses by 1.492 ns at worst, with a total of -180.8 ns over 473 endpoints. Every miss is a
register-to-register path inside core_clk. The table groups them by unit, with the worst slack,
the number of failing endpoints and the cause read from the worst path of each group.

.. list-table::
   :header-rows: 1
   :widths: 16 10 8 36 30

   * - unit and endpoints
     - worst
     - failing
     - cause
     - fix and expected gain
   * - result FIFO words ``memory_q`` bits 29 and 28, from the synchronized read pointer
     - -1.49
     - 32
     - release 1.1's ECO copied the write-accept logic (Gray decode of the read pointer, free
       count, compare) for the two new bits, so the copy drives the words' enables alone and from
       far away (the 1.1 worst path at 75 MHz)
     - none of its own: the mainline RTL has the flags in the FIFO word, so synthesis builds one
       write-accept for every bit; gain about 1.5 ns
   * - peak_fit, accumulators ``s2`` and ``s1``
     - -1.19, -0.79
     - 9, 10
     - the sign register feeds an XNOR and a ripple of 16 full adders (fa_2 at 0.8 ns each), which
       synthesis chose for a 13.333 ns clock (the 1.0 worst path)
     - synthesis at 11.111 ns, which builds the sum as a faster adder, then placed repair; gain
       about 1.4 ns
   * - track_loop, ``error``, ``good_offset``, ``integral_new``, ``step_loop``
     - -0.88 to -0.72
     - 53
     - 28-bit subtract and saturate (error), the integrator's reload mux ahead of its adder, and the
       mode register's fanout into the step select, each on a ripple of full adders
     - synthesis at the new clock; gain 1.0 ns or more
   * - bank_rmw, ``wr_sum`` (the arbiter's read-modify-write)
     - -0.86, -0.77
     - 68
     - ``m_forward`` selects the forwarded word (and2b_4, a22o), then a ripple of nine full-adder
       stages and the saturation mux, all in stage M as the plan fixes it
     - synthesis at the new clock and sizing; the compare, add and write mux stay in one cycle;
       gain 1.0 ns or more
   * - gate_unit, pulse sums ``high0/1``, ``low0/1``, ``sum``
     - -0.82 to -0.51
     - 58
     - the weighted sample sums widen through two ripple levels of fa_1 (1.0 ns each)
     - synthesis at the new clock; gain 1.0 ns or more
   * - peak_fit, divider ``remainder``, ``divisor_mag``, ``pos_result``
     - -0.73 to -0.27
     - 40
     - the step index selects the divisor, then one subtract step of the sequential divider
     - synthesis at the new clock; gain 0.8 ns or more
   * - peak_fit control, ``mirror_count``, ``y_value``, ``run_open``, ``pair_value``
     - -0.71 to -0.18
     - 99
     - run-boundary decode from the write stream (38 levels of small gates) and the mirror's
       count update
     - synthesis at the new clock and sizing; gain 0.8 ns or more
   * - slot_mapper, ``phase``, ``step_mix``, ``step_new3``, ``cross0/1``
     - -0.60 to -0.46
     - 31
     - the 28-bit phase accumulator and the step mix, each a ripple of full adders
     - synthesis at the new clock; gain 0.8 ns or more
   * - slip_arbiter and window_dump, ``access_tag``, ``group_tags``, ``access_points``
     - -0.84 to -0.38
     - 34
     - the slot tag select, where one or3_2 drives a large load (1.5 ns)
     - sizing in the placed repair; gain 1 ns
   * - result_path, ``drop_count`` from the FIFO's free count
     - -0.34
     - 3
     - Gray decode of the synchronized read pointer, subtract and compare in one cycle
     - synthesis at the new clock; gain 0.5 ns

Nothing else misses. On the release layout at 90 MHz the far banks' half-cycle reads keep
+1.53 ns, the SRAM inputs +6.5 ns, the converter inputs +3.41 ns, the packet port +4.66 ns and
the scan pins +8.0 ns in the fast mode. The clock mux's half-cycle path from a leg's
synchronizer to its falling-edge enable keeps +3.97 ns, and the select's crossing +9.3 ns. In the
shift mode the reset bound, now 11.111 ns, is the worst path at +0.34 ns. Hold keeps +0.556 ns
at ss.

But for the FIFO words, whose cause is the ECO's copy, every group misses for the same reason. The
release netlist was synthesized for 13.333 ns, so its adders are ripple chains that meet that
clock with room, and nothing in the RTL is deeper than the 11.111 ns clock allows. The plan therefore keeps the RTL as it is and changes the flow.

- Synthesis runs at the 90 MHz constraints, so that it builds every adder and comparator for the
  new clock. This is the fix for every group above, and the mainline RTL removes the FIFO's
  copied cone.
- The placed repair aims at +0.3 ns with ideal clocks, against -0.57 ns before. The first two
  runs at 90 MHz lost 0.47 and 0.75 ns of worst slack from placement to the routed database.
- The repair after the tree and on the routed database aims at +0.2 ns in place of 0, since the
  routed worst slack moved by up to 0.7 ns between runs that differed only in pin positions.
- Floorplan, macro positions, grid and tree stay as they are. The insertion delay stays under the
  3.70 ns gate (3.571 and 3.632 ns in the first run with the margins above), so the macros need
  not move toward the tree's root. The far banks' capture registers sit in their bank logic, up to
  2 mm from the read pins, as in release 1.x, which the half-cycle reads allow only with wide
  margins. At 90 MHz they keep +2.2 ns in the timer, which reads the macro's 0.445 ns clock to
  data from its typical view. The SRAM model that the timed switch check simulates drives the data
  3.0 ns after the falling edge, which leaves about 0.3 ns there, so the check at ss with the
  90 MHz clock is the gate for this path. The grid was sized for 8 mW per macro and 3% drop, and
  at 9.6 mW per macro sign-off's drop check decides whether it needs more straps.
- The pins are drawn from the released abstract, to the database unit, since the pin placer
  would otherwise move the converter and packet pins to suit the new netlist.

Should a group still miss after these, its fix is at its cause in the RTL, within the same cycle
count at the ports. In bank_rmw, stage M can add the points to both the read word and the
forwarded sum and select afterwards, so the forwarding select leaves the adder's input. In
track_loop the error's subtract and its window sign extension can be rearranged within the
cycle. The accumulators ``s1`` and ``s2`` have no spare cycle at the smallest half-width, because
the vertex load reads them at the next tick, so splitting their sum would move the 289-cycle
result latency that the Interface states. They would need a sizing or placement fix instead.

Bank logic beside its macro
---------------------------

Release 2.1 keeps the RTL of release 2.0 and moves each bank's read side next to its macro. In
release 2.0 the whole of bank_rmw sat with the rest of the logic in the west, so the far banks'
capture registers were up to 2 mm from the read pins, on a path that has half a cycle from a
macro whose timing is typical-only. With the simulation model's 3.0 ns from the falling edge to
data out in place of the view's 0.445 ns, the worst of those reads kept -0.89 ns at ss in the fast
mode at 90 MHz (an estimate, on release 2.0's final database with the flow's parasitics).

Every macro stands turned by 180 degrees, so its read port faces south. The data-out pins
``dout1[31]`` to ``dout1[0]`` run west to east along the south edge, from 152.4 to 539.6 um past
the macro's west edge, 11.6 to 13.6 um apart. The read clock and read address bits 0 and 1 sit at
the west end of that edge, bits 2 to 6 and the read select on the west edge, and bits 7 and 8 on
the north edge, 67 um from the west corner, in the channel above the macro. The write port's data
pins face north and its other pins east. The data flow of one bank is therefore:

.. list-table::
   :header-rows: 1

   * - stage
     - registers and gates
     - placed
   * - A
     - ``a_row``, ``a_read``, ``a_valid``, ``a_tag``, ``a_points``, ``a_side`` and the dump's row mux
     - with the arbiter and the dump, where their inputs come from
   * - R
     - ``r_*`` and the capture register ``read_data``
     - in the bank's fence, ``read_data`` under the pin that each bit samples
   * - M
     - ``m_*``, the forward compare, base select, 33-bit add and saturation
     - in the fence
   * - W
     - ``wr_valid``, ``wr_row``, ``wr_sum``, ``wr_points``, ``wr_side``
     - in the fence; the write port is reached around the macro's west or east end

So only the A-stage registers' outputs cross to the fence and the macro, and the W-stage outputs
and ``read_data`` cross back to the write stream's consumers and the window dump, all on full
cycles. A target bank has 34 nets in and 97 back. A reference bank has no side field, so 28 nets
in and 91 back, of which ``wr_valid`` and ``wr_row`` feed only its own macro, which leaves 81
that reach the logic. Stage M, the one closed path of the read-modify-write, stays inside the
fence.

Each fence is an exclusive region, 12 rows (32.64 um) tall and 455.4 um wide, from 34 um west of
``dout1[31]`` to 34 um east of ``dout1[0]``, with its top row under the macro's 4 um halo. The
floorplan finds its members by query: the bank's registers named ``r_*``, ``read_data``, ``m_*``
and ``wr_*``, and every gate reached walking back from their data pins to the next register or
macro (reset, clock and scan pins are not followed, since those trees are shared). That is 444 to
482 cells and 6,300 to 6,900 um2 at synthesis, 42 to 46% of the fence. The floorplan stops if a
fence would be more than 55% full at synthesis, which leaves room for sizing and repair buffers.
After global placement the placement script moves every ``read_data`` bit under its pin, even bits
in the fence's top row and odd bits in the next, and legalization then moves them by a few sites.
One row would hold them (the capture flops are 9.7 to 10.1 um wide, the pins 11.6 to 13.6 um
apart), but two rows leave each bit room for legalization and for sizing.

.. list-table::
   :header-rows: 1

   * - macro
     - position
     - fence (x, y of the lower left corner, um)
     - space left below the fence for wires
   * - target lanes 0 and 2
     - north row, positions 1 and 2
     - (265.88, 1547.68), (1003.72, 1547.68)
     - the west logic area
   * - target lanes 1 and 3
     - north row, positions 3 and 4
     - (1742.02, 1547.68), (2479.86, 1547.68)
     - 167 um of the 204 um channel above the reference block
   * - reference lanes 0 and 1
     - upper reference row
     - (1742.02, 927.52), (2479.86, 927.52)
     - 216 um of the 253 um channel between the reference rows
   * - reference lanes 2 and 3
     - lower reference row
     - (1742.02, 255.68), (2479.86, 255.68)
     - 237 um down to the core's south edge

The soft blockages that keep logic out of the channels are cut around the fences, since the
placer keeps a fence's own cells out of a blockage too. The channels below the fences still carry
the upper reference row's write-port wires and the wires into the fences. The north row's west
edge is now rounded down to the site grid, so that the east channel keeps its full 55 um
(54.88 um in release 2.0).

The clock tree's central tap is placed at the centre of the registers outside the fences, as the
macros' own clock pins are left out of it. With the fences counted, the tap moved 640 um east and
the west logic's branches set an insertion of 3.77 ns at ss, over the 3.70 ns gate. The fence
registers then join the register groups of the tree by place, as every other register does (each
fence hangs from two to five group taps, and the west fences share theirs with the logic below).
They are not balanced against their macro's read clock pin, and at ss their clock arrives 0.15 to
0.38 ns before ``clk1``, which the half-cycle read pays for. A branch of its own for each fence,
padded to arrive after ``clk1``, would win that back, and is left for a later revision because the
target below is met without it.

The scan chains are stitched by place in eight stripes of the die, which would zigzag row by row
between two fences on the same rows 700 um apart. Each fence's registers therefore run as one
stretch of a chain, after the rest of the core registers, fences west to east.

Targets of the move, all at ss in the fast mode at 90 MHz:

- every ``read_data`` bit within 50 um of its data-out pin, measured along x plus y from the pin
  to the flop's data pin by the floorplan check (``read_capture_um``);
- the half-cycle read of every macro at least +1.0 ns with the macro's clock to data raised to
  3.0 ns, an estimate from the grade timing report, checked in ``make signoff``
  (``check-read-margin``);
- every release 2.0 limit held at both grades.

The 3.0 ns is the delay that the kit's simulation model of the macro gives its read data, a
round figure that the model itself does not derive. It stands in here for a slow-corner figure
that the kit does not have. The timer adds the macro's 10% derate to it. With the worst macro's
+1.132 ns in run 28 the read still meets timing while the macro's clock to data at ss stays under
(3.3 + 1.132) / 1.1 = 4.0 ns, 1.34 times the model's figure, and the +1.0 ns target holds up to
3.1 ns.

The move has a cost in buffers. The crossing nets are longer on average than release 2.0's
macro pin nets, so the repairs add slew buffers, and antenna repair more diodes. Runs 26 and 28
on the runs page give the figures.

Spare cells
-----------

The next change to this block after tape-out is expected to be a metal-only ECO, so release 2.1
carries spare cells that such an ECO can wire up without touching the base layers. We chose the
mix from the small fixes that this block's units could need:

.. list-table::
   :header-rows: 1

   * - fix
     - example in this design
     - spare cells used
   * - a mux bit
     - the row select ahead of ``a_row`` in bank_rmw
     - ``mux2_2``
   * - a comparator bit
     - the slot compare in slip_arbiter, the forward compare in bank_rmw
     - ``xnor2_1`` with ``nand2_2`` or ``nor2_2``
   * - a counter bit
     - ``lost_count`` in track_loop
     - ``dfrtp_2``, ``xnor2_1``, ``nand2_2`` and ``inv_2``
   * - an enable of either polarity
     - a register's load enable, a valid qualifier
     - ``nand2_2`` or ``nor2_2``
   * - an inverted polarity
     - a flag or select of the wrong sense
     - ``inv_2`` (which also makes the XNOR an XOR and the NAND an AND)
   * - a register with reset
     - one more pipeline or status bit
     - ``dfrtp_2``

Release 3.0 changes this mix (Power, Spare mix). A cluster holds one of each of the six cells and a ``conb_1`` that ties all their inputs, in two
adjacent rows. The tie starts one site after a tap or an obstacle and the flop one site after the
tie, so that nothing abuts the tie (the kit's npc.2 rule). The flop's data, clock and reset pins
are tied low: with its reset held, Q is 0 from time zero in a four-state simulation, and a clock
tied off draws no tree and no switching power. The outputs stay open.

The count follows from the reach. An ECO wire from a spare should be no longer than the wires it
replaces, so every standard cell must have a cluster within about 200 um, the read-side fences
included. The spares are placed before any function cell, so the floorplan cannot know where
the cells will go, and the clusters cover every open row. The floorplan samples the rows every
10 um along every other row and places clusters by a greedy cover until every sample lies within
190 um, along x plus y, of a cluster centre. The sampling leaves any cell at most 8 um more. A
cluster lies wholly outside the fences, and where a point can only be reached from inside one it
joins that fence's group (none does with the 12-row fences). On this floorplan that takes 130
clusters, 780 spare gates and 130 ties, 910 cells in all, or 2.2% of the placed function cells.
That is at the top of the 1 to 2% aimed at, because the reach covers the whole core and not only
where logic lands.

Every spare is named ``spare_NNN_ROLE`` (``spare_042_mux``, for example), with tie nets
``spare_NNN_hi`` and ``spare_NNN_lo``, so that a later [frozen] table can name them all as
``spare_*``. They are created after the scan swap from non-scan cells, so no chain takes them, and
no clock reaches them. They are fixed at the floorplan, the gates and ties also marked
dont_touch so that repair leaves them alone. The flops are not marked, because a dont_touch flop
stops the tree builder, and nothing else reaches them. Each stage's report counts them apart
from the function's cells, and the spare check (``make check-spares``) holds the final layout to
the floorplan's spares: same cell, place, orientation and fixed state, inputs on their tie, outputs
open, none on a chain, and the worst distance from any standard cell to its nearest cluster within
200 um. It writes the list of spares with their places beside the hand-off views.

Metal revision 2
----------------

Release 2.2 changes only the metal and via layers of release 2.1, so that 2.1's base layers stay
usable. It makes a read of STATUS clear the bad packet count (STATUS bits 15:8), gives the ID a
revision byte (0x4C4F5302) and holds each ``scan_out`` pin low while ``scan_mode`` is low. The
RTL, model, testbench and documents changed by the patch ``eco/rev2.patch``, which make applied to a
copy of the sources; release 2.1's own sources and scripts stayed as they were. After release 2.2
the patch was applied to the sources themselves, and the revision's scripts, patch and sign-off
configurations stand at release 2.2's commit, rebuilt by ``make release-signoff RELEASE=2.2``. The layout change is
made on 2.1's final database, rebuilt from the sources, and the ECO stops unless that database's
DEF repeats release 2.1's byte for byte (MD5 ``62cbbd3f...``, ``make check-eco-base``).

Logic on spare cells
~~~~~~~~~~~~~~~~~~~~

Every new gate is one of five kinds, and each kind has one or two ways of being built from the
spare cells. A way uses cells of one cluster, so that its inner net stays short. The cluster's
``conb_1`` supplies the constants. A mux takes the input that comes from afar on its select pin,
whose gate area (0.318 um2) is twice that of a data pin, because that input brings the most metal
under the antenna rules.

.. list-table::
   :header-rows: 1

   * - kind
     - function
     - first way
     - second way
   * - nand
     - ``~(a & b)``
     - ``nand2_2``
     -
   * - and
     - ``a & b``
     - ``mux2_2`` with A0 low, A1 = b, S = a
     - ``nand2_2`` then ``inv_2``
   * - andnot
     - ``a & ~b``
     - ``mux2_2`` with A0 = a, A1 low, S = b
     - ``inv_2`` on a, then ``nor2_2`` with b
   * - or
     - ``a | b``
     - ``mux2_2`` with A0 = b, A1 high, S = a
     - ``nor2_2`` then ``inv_2``
   * - buffer
     - ``a``
     - ``inv_2`` then ``nand2_2`` with A high
     -

The gates are listed in ``eco/rev2.edits`` by the names of release 2.1's nets and cells. The
stage (``flow/eco_spares.tcl``) takes them in that order. For each gate it works out the centre
of the cells that its wires will reach (the drivers of its inputs and the pins that move to its
output), ranks the clusters by their distance from that point along x plus y, and takes the first
cluster that has the cells of a way free. A spare counts as free while its inputs are on its
cluster's tie nets and its outputs are open. The stage writes the binding to
``eco_spares/spares_bound.txt`` and the list of used spares, which the spare check and the spare
list beside the views take as ``SPARE_USED``.

The ID. Read data bits 0 and 1 are gated while the ID address is decoded: bit 0 with andnot, bit 1
with or. Release 2.1's ID decode (``_01682_``, an and2b that drives the 13 one bits of 0x4C4F5301)
has met4 in its wiring, so the ECO builds the same decode again from the and2b's two inputs
(``_01667_ & ~_01680_``) in a spare mux rather than add pins to ``_01682_``. The read data nets
(``_01691_``, ``_01721_``) are driven by NAND4s with little drive, so these gates come first and
take the nearest clusters.

The bad packet count. The counter's flops (``u_config_regs.bad_count_q``) have an incrementer with
saturation in front of them. Rather than gate the eight D inputs, which would need the bad packet
strobe, a net that synthesis folded into the increment enable, the ECO gates what the incrementer
sees. During a read of STATUS each count bit reaches the incrementer and the saturation decode as
0, so the next count is the bad packet of that cycle (0 or 1), and otherwise the count is
unchanged. The read data and the scan chain keep the flops' own outputs. The read of STATUS is
the NAND of the register read enable (``_01713_``, the a21o that enables the response capture)
and the STATUS address decode (``_01688_``, which selects STATUS bits 0 to 4, 8 to 15 and 24 into
the read data). Two NANDs make it, each driving four of the eight and gates, because one
``nand2_2`` would drive 0.2 pF of wire and pins against its 0.184 pF limit at ss.

The scan outputs. Each ``scan_out`` pin is driven by an output buffer whose input is the end of
its chain. An and gate goes in front of each output buffer, with the chain end and scan mode as
inputs. Scan mode enters at the south-west corner and its buffered copy must reach all eight gates
along the 2.9 mm south edge, which no spare drives in one net, so it is rebuffered once per chain,
from west to east, by a buffer in the cluster nearest that chain's output buffer. The stage finds
the output buffers, the chain ends and the first buffer on ``scan_mode`` by query. In shift mode
the gate adds one cell delay on the way out. Outside scan mode the pin is a constant 0, and the
buffers behind the gate stop toggling. The gate cannot sit further back on chains 1, 3, 5 and 6,
because their paths to the pin run on met4 all the way back to the flop or to a net that also
feeds a functional register (chain 6's path feeds ``u_fit_path.wr_sum_tgt_q[8]``).

No function cell is added, removed, moved or resized. Release 2.1 has no gate that the change
leaves dead: the old paths all still serve. Each used spare keeps its place. Inputs of a used
spare that its way does not need stay on the tie.

Binding and nets
~~~~~~~~~~~~~~~~

On release 2.1 the binding takes 42 spares from 15 clusters: 14 ``mux2_2``, 14 ``nand2_2``,
13 ``inv_2`` and 1 ``nor2_2``, and none of the ``xnor2_1`` or ``dfrtp_2`` cells. The register
gates lie 24 to 343 um from their pins' centre, the scan gates and buffers 14 to 168 um. The
change touches 95 nets:

.. list-table::
   :header-rows: 1

   * - nets
     - count
   * - new nets (gate outputs and the nets inside a two-cell way)
     - 42
   * - tie nets of the 15 clusters whose spares leave their ties
     - 30
   * - count bits that lose their incrementer pins
     - 8
   * - read enable, STATUS decode, the two ID address terms and read data bits 0 and 1
     - 6
   * - chain ends and the buffered scan mode
     - 9
   * - total
     - 95

Only these nets are routed, on met1 to met3. In a session of its own
(``flow/eco_spares_route.tcl``) every other net, clock nets included, becomes a special net with its
wires as fixed shapes, so that the router can neither move nor rip them up. The router cures an
antenna violation with a metal bridge on these layers and never with a diode, which would be a new
cell, and the stage fails if one is left. The wiring is then taken back into the edited DEF
(``flow/eco_splice.py``), whose every other line stays as release 2.1 wrote it, and the splice
fails if a changed net reaches met4.

Four of the chain-end nets (chains 1, 3, 5 and 6) carry met4 bridges that release 2.1's antenna
repair put near their output buffers. Routing them anew would take those bridges out of met4 and
via3. These nets keep their wiring instead. ``flow/eco_trim.py`` cuts from the contact on the
output buffer's pin back along wires and vias that lead nowhere else, and stops two shapes short
of any met4 shape, so that the cut lies on met2 on a track. The routing session then routes only
the branch from the new gate's input to the cut: the shapes at the cut stand in as a temporary
pin of the net, and the rest of its wiring is held as fixed shapes. The splice adds the branch to
the kept wiring. The masks of met4, via3, met5 and via4 therefore do not change, and li1 changes
only in the enclosures of new contacts on cell pins, which the pins themselves cover. There is no
metal fill in this flow, and the fill cells do not move.

Sign-off of the revision
~~~~~~~~~~~~~~~~~~~~~~~~

Each grade has an ECO configuration (``signoff/los_engine_rev2_90mhz.toml`` and
``signoff/los_engine_rev2.toml``) with the grade's locked limits and a [frozen] table that starts
at release 2.1's final DEF and keeps base_layers, placement, clock_tree, ports, pins, pin_order
and outline, with met4, via3, met5 and via4 under ``layers``. Its goals follow from the binding
above: no cell added, removed, moved or resized, and at most 95 nets rerouted. The scan outputs
stay under [[inserted]], since they are added in the layout and the RTL ties them low. With
``scan_out`` constant in the functional modes, the release's two functional-mode exceptions on it
match no path, so the revision's constraints are the release's without them, written by make
(``build/rev2/constraints/los_engine.sdc``). Beyond the command, the revision runs the same own
checks as release 2.1, with the reset check on the routed netlist now including ``scan_out``, and
the floorplan check traces each chain through its scan output gate.

The read of STATUS adds a NAND and an and gate between the read enable and the counter, with up
to 0.6 mm of wire, on sys_clk paths with a 16 ns period. It is now the worst setup path at ss in
the slow mode and, at 75 MHz, in the fast mode: +2.021 ns from the parser's state to
``bad_count_q[7]``, where release 2.1 had +3.950 and +2.940 ns. The far NAND's net has the
revision's worst slew, 1.449 ns at ``spare_009_nand/B`` against the 1.5 ns limit. The ID gates add
one gate to read data bits 0 and 1. The release 2.1 worst path at 90 MHz, from the slot mapper
into the arbiter, shares no net with the change and stays at +0.785 ns.

Power
-----

Release 3.0 recovers logic power by gating the clocks of registers that do not load. The figures
below are release 2.2's sign-off power report (run 32, ss netlist with extracted parasitics, the
bench's sustained workload, typical corner) and its per-instance table. Logic power is the total
less the SRAMs, whose figure the specification fixes per macro.

.. list-table:: Release 2.2 power on the workload (mW)
   :header-rows: 1

   * - group
     - 90 MHz
     - 75 MHz
   * - clock network
     - 28.67
     - 24.03
   * - sequential
     - 40.94
     - 34.28
   * - combinational
     - 15.03
     - 12.54
   * - SRAM macros
     - 76.79
     - 64.01
   * - logic (total less macros)
     - 84.64
     - 70.85

The block has 9,397 registers and no clock gate, so every register's clock pin switches in every
cycle. A register that holds its value costs 3.6 uW at 90 MHz in its own clock pin (4.3 uW with an
asynchronous reset). A gate also stops the tree levels below it, 1.6 to 1.9 uW a register for the
leaf buffers alone, more where the gate stands at the tap. Flat synthesis keeps a module's name only on its registers, so the table by module
counts registers alone. The rest (31.6 mW of clock cells, 12.1 mW of gates, repair and slew
buffers) has no module name.

.. list-table:: Release 2.2 register power by module at 90 MHz
   :header-rows: 1

   * - module
     - registers
     - mW
   * - slot_tags (run-valid flags)
     - 2,048
     - 8.70
   * - peak_fit
     - 2,184
     - 8.35
   * - bank_rmw, both lanes and channels
     - 1,552
     - 7.99
   * - gate_unit, both channels
     - 696
     - 4.15
   * - result FIFO (async_fifo)
     - 584
     - 2.11
   * - fit_path's own registers
     - 431
     - 1.82
   * - slot_mapper
     - 384
     - 1.74
   * - track_loop
     - 320
     - 1.36
   * - slip_arbiter
     - 204
     - 1.23
   * - config_shadow
     - 228
     - 0.95
   * - the rest (result_path, capture, dump, config_regs, packet_port, crossings, clock_reset)
     - 766
     - 2.57

Gated groups
~~~~~~~~~~~~

A group is a set of registers that load in the same cycles. Each group gets one ``clock_gate``,
whose enable is the group's load condition and whose test enable is ``scan_en``. The registers
behind it load on every gated edge, so the hold multiplexers that gating replaces go.

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - gates
     - enable
     - loads on the workload
     - saving at 90 MHz
   * - slot flags, 16 blocks of 32 rows in each of the four groups
     - 2,048
     - 64
     - ``clear``, or ``set[g]`` with ``read_row[g][8:5]`` equal to the block
     - at most 4 of 64 blocks a cycle, all 64 on a clear
     - 12.5 mW
   * - result FIFO words
     - 544
     - 16
     - ``wr_accept`` with the write pointer on the word
     - one word per result word, a few a window
     - 3.6 mW
   * - peak_fit mirror entries, sum and count apart
     - 700
     - 40
     - the entry's ``write``; for the count also ``d_recentre`` of its bank
     - an access within 2h slots of the bank centre, once a frame, and one recentre a run
     - 4.6 mW
   * - config_shadow, pending fields and active copy
     - 217
     - one per field, one for the active copy
     - the field's write; ``run_load`` for the active copy
     - a few times a run
     - 1.3 mW

The gates are named by their place in each module: ``group[g].block[b].u_gate`` in slot_tags
(block ``b`` holds rows ``32b`` to ``32b+31``), ``word[i].u_gate`` in the FIFO,
``g_mirror_ch[ch].g_mirror_bank[b].g_entry[e].u_sum_gate`` and ``u_count_gate`` in peak_fit, and
``u_gate`` in config_shadow.

Every enable is a register or a few gates behind registers of the core domain. The slot flags'
enable decodes four bits of the arbiter's registered row and its registered set and clear. The
FIFO's compares a registered pointer and ANDs a registered write with a free count. The mirror's
repeats the write decode that the entries use now, behind the one-cycle delay registers of the
pair. The shadow's are its write decode and ``run_load``. The row, the FIFO write and the mirror's
write settle 7 to 8 ns after the launch at ss (release 2.2 has +0.9 to +1.7 ns of setup slack on
the registers they load), and the gate samples its enable at the rising edge of its own clock,
which comes before its registers' clock. The timer's clock-gating checks at ss and ff in both
grades give the margins. After either reset
every enable is known, because each comes from registers with a reset or from a decode that a
reset input holds. The configuration shadow's command pulses, ``waiting_q``, ``core_mode``, the dump channel and
the step flag load in other cycles or in every cycle, and stay ungated. Counting only the leaf
level of the tree, the savings are about 11.8, 2.7, 3.4 and 1.3 mW, 19.2 mW in all after the
gates' own power.

Ungated, and why:

- the gate units, the mapper, the arbiter, the bank logic, the capture registers and the pair
  registers of peak_fit load in every cycle of a run, the workload's normal state;
- the fit sequencer, the divider and track_loop load in most cycles while a fit runs, and a fit
  runs in every window, so gating them saves little for its gates and enables;
- the SRAM clock pins run free, because the macro's model charges its clock pins the same with
  chip select high or low, and the specification fixes each macro at 8 mW for the drop; chip select
  already idles the macro;
- config_regs and the packet port run on ``sys_clk`` (0.9 mW in all), whose tree must stay within
  0.5 ns of skew;
- the synchronizers, the clock mux's leg registers and the reset registers.

Budget at 90 MHz: 84.6 mW less 19.2 mW gives about 65.4 mW, under the target of 71.9 mW with
6.5 mW to spare for the estimate's error. At 75 MHz the same loads scale with the clock, about
54.8 mW against 60.2 mW. No register is resized for power unless the gating falls short.

Gates in the clock tree
~~~~~~~~~~~~~~~~~~~~~~~

A gate at the leaves would add a level: at ss a ``sdlclkp_1`` and a buffer take about 1.1 ns
where a leaf buffer takes 0.4 ns, and release 2.2 has only 0.16 ns left to the flow's insertion
gate. So the wrapper takes the kit's ``sdlclkp_4``, and each gate takes the place of a tap. The
clock script moves every gate to the centre of its registers, gathers the gates by place into
groups of at most 8 within 150 um, and gives each group a branch of its own from the hub at the
central tap, which drives the gates' clock pins with no tap buffer between. Each gate drives its
registers through one level of ``clkbuf_16`` leaves, one for each 16 registers or fewer, placed at
their centre. The stock builder works only under the taps of the ungated groups. Balancing counts
the latest register behind a gate, after the tree and again on the routed wires.

The first gated layout hung the gates on their register groups' branch wires, where a 700 um wire
with 34 gates gave each a 0.63 ns edge, and missed the gate by 0.25 ns (run 35). Branches of their
own put the gated and ungated registers level, and the trunk and branches were then drawn at
normal width with double spacing, because triple width loaded the trunk's single inverter with
0.14 pF more (run 36). All of this lies below the clock mux, so the latency and skew are the same
from either frame clock. The insertion limit (3.8 ns at ss, 3.70 as the flow's gate) and the skew
limit (0.7 ns) hold as in release 2.2, and the clock script gives both on the routed layout.

.. image:: images/gated_clock.png
   :alt: gated branches of the core clock in release 3.3

The picture is drawn from release 3.3's final DEF (run 51, MD5 85a817c8...) by
``flow/clock_picture.py`` (``make clock-picture``). It shows the core clock's gated branches: the
trunk and the ungated branches grey, the branches of the 30 gate groups blue, the 132 gates as
black squares, and their gated clocks with the leaf buffers' nets orange. The gated registers lie
in the west half of the core, south of the north row of macros, fed from the central tap.

Scan keeps every gated register shifting: ``scan_en`` opens every gate during shift. In capture
the gates follow their functional enables, so the enable logic is tested like any other.

Spare mix
~~~~~~~~~

Release 2.2's STATUS read found no buffer, no cell above drive 2 and no AND in the spare mix, so
its far NAND drove 0.6 mm with a slew of 1.449 ns. The reach of 200 um sets about 130 clusters,
and at 2% of about 41,000 function cells a cluster can hold six cells. A cluster in release 3.0
holds the tie, ``dfrtp_2``, ``mux2_2``, ``nand2_2``, ``inv_2`` and ``and2_4``. The ``and2_4`` is the
AND and the drive-4 cell, and with one input on the tie's high output it is a buffer. The
``xnor2_1`` and ``nor2_2`` go: an XNOR or a NOR now takes the mux and the inverter. The cover is
drawn at the full reach less the sampling's 8 um, and the spare check reports the share, the
worst reach and any cluster whose cells differ from the rest.

Supply feed
~~~~~~~~~~~

Release 2.2's drop figure (0.05%) fed each rail at every met5 pin shape. The chip top joins each
rail only at the west and east ends of the block's met5 straps, because met5 is the kit's top
metal, so from release 3.0 on the sign-off configurations name those ends as the feed points. A
script that make runs finds each strap of each rail in the final DEF and writes its two ends as
the configuration's sources. The integration notes give the drop under that feed beside release
2.2's, measured on 2.2's layout with the same sources, and the drop of both fed at every pin
shape.

Measured
~~~~~~~~

On release 3.0's layout the workload's logic power is 64.56 mW at 90 MHz and 54.08 mW at 75 MHz
(run 39), 23.7% under release 2.2's 84.6 and 70.9 mW, against the plan's 65.4 and 54.8 mW. The
clock network fell from 28.7 to 22.8 mW at 90 MHz (run 38), the registers take 27.1 mW and the
other logic 14.6 mW, and the 132 gates themselves about 0.35 mW (run 36). The gate branches of their own cost
37 branch drivers at the central tap, which the power figures include.

Clock tree balance
------------------

Release 3.1 keeps release 3.0's RTL, outline, pins, macro places and read-side fences, and builds
the core clock's lower tree again so that every clock pin lies in a narrower window. The
specification's limits stay (3.8 ns insertion and 0.7 ns skew at ss). The project's own gates
are tighter: skew at most 0.50 ns over every flop and SRAM clock pin in both functional modes,
insertion at most 3.70 ns, every fence register clocked at or after its macro's ``clk1``, and the
half-cycle read estimate at least +1.3 ns at the worst macro.

Where the sinks arrive in release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures below are from run 40's final database with its extracted wires, at ss in the fast
mode (the slow mode's tree is the same below the clock mux, and its figures differ by the leg's
0.06 ns). The clock script gives the extremes, and a walk down each branch from its driver at the
central tap gives the rest.

.. list-table::
   :header-rows: 1

   * - sinks
     - branches
     - arrival at ss (ns)
     - spread inside one branch (ns)
   * - ungated registers, fence registers among them
     - 49
     - 3.035 to 3.469
     - at most 0.05
   * - registers behind the 132 gates
     - 37
     - 2.872 to 3.546
     - up to 0.30
   * - macro write clocks (``clk0``)
     - 8
     - 3.069 to 3.394
     - one pin
   * - macro read clocks (``clk1``)
     - 8
     - 3.107 to 3.316
     - one pin

The skew of 0.674 ns lies inside the gated branches. A gate hangs on its branch net and drives
its registers through one level of leaf buffers, one for each 16 registers. Its delay from
``CLK`` to ``GCLK`` follows that load: 0.33 to 0.42 ns for one leaf, 0.56 to 0.63 ns for the two
leaves of a 32-register block of slot flags. So the configuration shadow's small fields come
first (``pending[6]``, 8 registers on one leaf, at 2.872 ns) and the slot flags last (3.546 ns),
and a branch of eight gates can span 0.30 ns. Both balances of release 3.0 looked at a branch's
latest sink only, so an early gate beside a late one stayed early. The routed balance also
counted each branch's lag in whole units of the longest delay that a balance buffer showed
(0.486 ns in run 40), so a branch less than one unit early took nothing. Its 47 buffers went to
20 read clocks, 14 register branches, 7 gate branches and 6 write clocks, and the branches
within 0.486 ns of the latest kept their spread.

The fence registers had no branch of their own. Each fence hung from two to five register
groups, shared with the logic beside it, whose arrivals spread over 0.4 ns. The read clocks were
padded one buffer at a time until they lay within 0.6 ns of the latest branch, which put lane 2's
target fence 0.06 to 0.26 ns before its ``clk1`` (+1.070 ns read) and left lane 1's reference
fence split between a branch at 3.32 ns and one at 3.10 ns.

Plan
~~~~

Fence branches. The registers of each read-side fence (148 in a reference bank, 166 in a target
bank) form one branch group of their own, with its driver at the central tap, repeaters where the
fence is 1,500 um or more away, and a tap buffer at the fence's centre that joins the fence's
region so that legalization keeps it there. The stock builder makes the leaf level below it, as
for any register group. The whole fence then moves as one branch, and every path that starts and
ends inside a fence (the read-modify-write of stage M) starts and ends under one tap.

Window balance. The routed ECO extracts the wires, measures the latest sink of the core clock and
brings every clock pin into a window of 0.45 ns below it, 0.05 ns inside the gate. It works in
rounds. A round makes at most one move on each early branch or gate, routes the changed nets and
extracts the wires again, because a new net is priced without its wire until then, and a buffer
can be legalized some way from its driver. A move that carries a branch or gate past the latest,
or a tap buffer's edge past 0.35 ns at ss, is undone in the next round and not made there again,
though a smaller one may be, so no sink ends later than the latest of the routed tree before the
balance. All rounds use the flow's own extraction, with the kit's via resistances (9.3 ohm a cut
of ``mcon`` to 0.38 ohm of ``via4``, from its Magic technology file) as sign-off's extraction has
them. Without them the flow read some branches 0.07 ns earlier than sign-off did, and the first
record run measured 0.541 ns of skew on sign-off's wires where the flow had 0.474 ns (run 44). The moves, with the rise that each gave in trials on the first layouts of this plan
(run 43):

.. list-table::
   :header-rows: 1

   * - move
     - for
     - rise at ss (ns)
   * - tap buffer at the group's centre one size down (``clkbuf_16``, ``clkbuf_8``, ``clkbuf_4``)
     - register and macro branches
     - 0.12
   * - a ``clkbuf_8`` ahead of the tap buffer
     - register and macro branches
     - 0.17, assumed
   * - a ``clkbuf_2`` ahead of the tap buffer
     - register and macro branches
     - 0.25, assumed
   * - a ``clkbuf_2`` ahead of the branch driver at the central tap
     - every branch
     - 0.31 to 0.34
   * - a ``clkbuf_2`` ahead of a gate's ``CLK`` pin
     - a gate whose registers come early
     - 0.21

Each branch or gate takes the smallest move that covers its lag and fits under the latest,
else the largest that fits, and its own measured rise replaces the table's for its next move.
A gate does not move in the round in which its branch moves, since both moves together carried
gates past the latest in the first trial. The gates themselves keep the ``sdlclkp_4`` that their
wrapper names. Sizing a gate down gave 0.02 ns, too little to serve.

Read clocks and fences. A fence's branch counts as early while its latest sink lies more than
0.10 ns below the latest, or its earliest less than 0.20 ns after its macro's ``clk1``. A read
clock is brought to the window's start and never closer than 0.20 ns to its fence's earliest
register. So each macro's ``clk1`` opens the window and its fence comes 0.2 ns or more later.
The fence aim is a best effort: where the smallest move left is larger than the room under the
latest, the fence stays where it is. The read estimate less the fence's head start is about constant
for each macro, and on release 3.0 it ran from +1.145 ns (lane 3's reference macro) to
+1.406 ns. A head start of 0.20 ns therefore gives at least +1.35 ns, and +1.3 ns needs one of
0.16 ns at the worst macro. ``make fence-clocks`` holds the head start at zero or more, and
``make check-read-margin`` holds the read itself. The write clock ``clk0`` is balanced like a
register branch, and the write pins keep more than 5 ns of setup at ss.

Hold. A fence now comes up to 0.45 ns after the A stage that feeds it, so the paths into the
fences take hold buffers. On the first layouts sign-off read hold into a fence up to 45 ps under
the flow's figure (+0.078 against +0.121 ns), so the routed ECO repairs hold to +0.13 ns in place
of the tree stage's +0.10 ns. On run 43's last layout that took 1,419 hold buffers where
+0.10 ns took 766, and sign-off then read +0.122 ns.

Checks. The flow stops before the GDS unless, at ss and in both functional modes, the core
clock's insertion is at most 3.70 ns and its skew at most 0.50 ns (``CLOCK_SKEW_GATE_NS``).
``make fence-clocks`` fails where a fence register is clocked before its macro's ``clk1``, and
``make check-read-margin`` below +1.3 ns. Each check has a fault in the 90 MHz configuration
that tightens its bar and must make it fail. The sys clock keeps its 3.0 ns and 0.5 ns limits,
and its tree is not changed.

Setup in the fast mode
~~~~~~~~~~~~~~~~~~~~~~

Release 3.0 met setup at ss in the fast mode at 90 MHz with +0.542 ns (run 40), against
+0.785 ns in releases 2.1 and 2.2. Its worst paths in the sign-off report:

.. list-table::
   :header-rows: 1

   * - path
     - slack (ns)
     - what lengthens it
   * - lane 1's reference fence, ``read_data[0]`` to ``wr_sum[27]`` (stage M)
     - +0.542
     - launched from a branch at 3.41 ns (one of the fence's five), captured on one at 3.10 ns,
       0.43 ns of skew after the common path's credit
   * - the dump, ``length_log2[3]`` to ``group_tags[3]``
     - +0.607
     - logic: an ``or2b_4`` with 36 loads takes 1.02 ns
   * - the dump, ``in_flight[0]`` to ``group_tags[0]``
     - +0.613
     - the same cone

The fence branches remove the first, since stage M then starts and ends under one tap. The
others are logic that the routed repair left alone, because it repaired only below +0.2 ns. From
release 3.1 on it repairs setup up to +0.9 ns on the flow's extraction, the goal of +0.785 ns and
a guard, and from release 3.3 on by sizing cells alone, since its buffering step rebuffered far
more nets than failed and took release 3.2 over its cell count (run 50). On release 3.1's first
layout that repair resized 8 cells, and without it a single path of the fit path (``wr_valid_q[0]`` to
``pair_close_bank``) stayed at +0.809 ns at sign-off. Sign-off's setup
has so far come out above the flow's (+0.542 against +0.216 ns in run 40), so the guard errs on
the safe side. The goal stands as a ``[[goal]]`` on ``setup_slack_ns`` in the 90 MHz
configuration.

One more trap showed in the first sign-off trial. The tree stage repairs setup only where it
misses, and with the fence branches it did, on two endpoints. Its repair then took 805 buffers
out, among them the scan enable's tree, which the timer holds constant in the fast mode: 96 scan
enable pins were left on one ``buf_8`` with 1.59 ns of slew at sign-off. Both setup repairs now
take out no buffers.

Costs. The hold buffers into the fences and every balance move add cells and clock power. The
run records give the hold buffers and the logic power against release 3.0.

Measured
~~~~~~~~

On release 3.1's layout (runs 45 and 46, final DEF MD5 29af967e...) the core clock's skew at ss is
0.488 ns in both functional modes on the flow's extraction, against 0.674 ns in release 3.0, and
its insertion 3.617 ns in the fast mode and 3.675 ns in the slow mode. The latest sink is a
register of lane 0's reference fence, and the earliest is lane 0's target ``clk1``, 0.06 ns
before the window's start because no move was small enough for its room. Every fence follows its
``clk1`` by 0.239 to 0.389 ns, and the worst read estimate is +1.388 ns (lane 3's reference
macro). Setup at ss in the fast mode is +1.040 ns at 90 MHz, hold +0.126 ns, and the logic power
65.57 and 54.92 mW at 90 and 75 MHz. The routed balance left 81 buffers and sized 51 taps
down, and the routed hold repair added 1,458 buffers. On sign-off's own extraction the skew reads
0.537 ns, over the project's 0.50 ns; the two extractors differ by up to 0.05 ns on the clock
branches, and the miss stands open in ``signoff/pending``.
