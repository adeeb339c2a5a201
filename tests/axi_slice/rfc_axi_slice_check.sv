// Checks of one width of the AXI register slice against a reference queue
`timescale 1ns/1ps

// The message is formatted only when the check fails, and the first failure is reported at
// the end of the tick.
`define SLICE_FLAG(kind, condition, message) \
  if (!(condition) && failure_kind == CHECK_KINDS) begin \
    failure_kind = kind; \
    failure = message; \
  end

`define SLICE_CHECK(kind, condition, message) \
  begin \
    checks[kind]++; \
    `SLICE_FLAG(kind, condition, message) \
  end

module rfc_axi_slice_check #(
  parameter int WIDTH = 1,
  parameter int CYCLES = 100000
) (
  output logic done = 1'b0
);
  // $fatal and $stop print lines of their own after the message in Verilator, so a failed run
  // leaves through the C library instead, and "SLICE FAIL" stays the last line.
  import "DPI-C" function void exit(input int status);

  // check kinds
  typedef enum int {
    CHECK_ORDER,
    CHECK_VALID,
    CHECK_HOLD,
    CHECK_GATE,
    CHECK_EMPTY,
    CHECK_READY,
    CHECK_READY_STABLE,
    CHECK_OUTPUT_STABLE,
    CHECK_RESET,
    CHECK_RESET_HELD,
    CHECK_FULL_RATE,
    CHECK_KINDS
  } check_kind_t;

  function automatic string check_name(check_kind_t kind);
    case (kind)
      CHECK_ORDER:         return "order";
      CHECK_VALID:         return "valid";
      CHECK_HOLD:          return "hold";
      CHECK_GATE:          return "gate";
      CHECK_EMPTY:         return "empty";
      CHECK_READY:         return "ready";
      CHECK_READY_STABLE:  return "ready_in_cycle";
      CHECK_OUTPUT_STABLE: return "output_in_cycle";
      CHECK_RESET:         return "reset";
      CHECK_RESET_HELD:    return "reset_while_held";
      CHECK_FULL_RATE:     return "full_rate";
      default:             return "unknown";
    endcase
  endfunction

  // Each width needs this many checks of every kind, or the run fails. The full-rate
  // figure counts stretches.
  localparam int MINIMUM [CHECK_KINDS] = '{
    CYCLES / 4,      // order
    CYCLES / 2,      // valid
    CYCLES / 50,     // hold
    CYCLES / 100,    // gate
    CYCLES / 2,      // empty
    CYCLES / 4,      // ready
    CYCLES * 2,      // ready_in_cycle
    CYCLES * 2,      // output_in_cycle
    CYCLES / 500,    // reset
    CYCLES / 2000,   // reset_while_held
    CYCLES / 5000    // full_rate
  };

  // slice and reset synchronizer
  logic clk;
  logic core_rst_n = 1'b1;
  bit core_reset_on = 1'b0;
  logic rst_n;
  logic sync_port_enable;
  logic sync_port_enable_q;
  logic late_enable = 1'b0;
  logic port_enable;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [WIDTH-1:0] in_data = '0;
  logic out_valid;
  logic out_ready = 1'b0;
  logic [WIDTH-1:0] out_data;
  logic empty;

  rfc_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n_in   (core_rst_n),
    .test_mode  (1'b0),
    .rst_n      (rst_n),
    .port_enable(sync_port_enable)
  );

  // A late reset ends with port_enable one edge after rst_n, the other order that the
  // interface allows.
  always_ff @(posedge clk)
    sync_port_enable_q <= sync_port_enable;

  assign port_enable = sync_port_enable & (sync_port_enable_q | ~late_enable);

  rfc_axi_slice #(.WIDTH(WIDTH)) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .port_enable(port_enable),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .empty      (empty)
  );

  // random numbers, from the simulator's seed
  function automatic int unsigned draw32();
    return $urandom();
  endfunction

  function automatic bit chance(int unsigned percent);
    return (draw32() % 100) < percent;
  endfunction

  function automatic int unsigned draw_below(int unsigned limit);
    return draw32() % limit;
  endfunction

  // random bits for the payload, drawn afresh once a cycle
  logic [WIDTH-1:0] noise = '0;
  int unsigned serial = 0;

  task automatic draw_noise();
    for (int i = 0; i < WIDTH; i += 32)
      noise = (noise << 32) ^ WIDTH'(draw32());
  endtask

  // Wide beats carry their serial number in the low bits, so that a lost, repeated or old
  // beat shows in the data as well as in the counts.
  function automatic logic [WIDTH-1:0] beat_word();
    if (WIDTH >= 32)
      return (noise >> 32 << 32) | WIDTH'(serial);
    return noise;
  endfunction

  // reference and counts
  logic [WIDTH-1:0] reference [$];
  int unsigned checks [CHECK_KINDS];
  int unsigned cycle;
  int unsigned beats_in = 0;
  int unsigned beats_out = 0;
  int unsigned resets = 0;
  int unsigned full_rate_cycles = 0;
  int unsigned full_rate_beats = 0;
  bit armed = 1'b0;

  check_kind_t failure_kind = CHECK_KINDS;
  string failure = "";

  task automatic fail(string message);
    if (failure_kind == CHECK_KINDS)
      failure = message;
    report_failure();
  endtask

  task automatic report_failure();
    if (failure_kind != CHECK_KINDS)
      failure = $sformatf("%s: %s", check_name(failure_kind), failure);
    $display("SLICE FAIL width %0d cycle %0d: %s", WIDTH, cycle, failure);
    exit(1);
  endtask

  // stimulus settings
  int unsigned valid_percent = 50;
  int unsigned ready_percent = 50;
  int unsigned reset_permille = 0;

  // master
  bit pending = 1'b0;
  logic [WIDTH-1:0] pending_data = '0;

  // core reset plan: the phase of this cycle at which core_rst_n changes, and its value
  int unsigned reset_phase = 2;
  logic reset_value = 1'b0;
  int unsigned reset_cycles_left = 0;
  bit hold_reset_low = 1'b1;

  task automatic plan_reset();
    if (!armed || reset_phase != 0)
      return;
    if (core_reset_on) begin
      if (hold_reset_low)
        return;
      if (reset_cycles_left > 0) begin
        reset_cycles_left--;
      end else begin
        reset_phase = 2 * (1 + draw_below(4));
        reset_value = 1'b1;
      end
    end else if (draw_below(1000) < reset_permille) begin
      start_reset(draw_below(6));
    end
  endtask

  task automatic start_reset(int unsigned low_cycles);
    reset_phase = 2 * (1 + draw_below(3));
    reset_value = 1'b0;
    reset_cycles_left = low_cycles;
  endtask

  task automatic apply_reset(int unsigned phase);
    if (reset_phase == 0 || phase != reset_phase)
      return;
    // port_enable rises with rst_n or one edge later, chosen as the reset starts
    if (!reset_value) begin
      late_enable = chance(50);
      resets++;
    end
    core_rst_n = reset_value;
    core_reset_on = !reset_value;
    reset_phase = 0;
    // some resets are pulses shorter than a cycle
    if (!reset_value && reset_cycles_left == 0 && !hold_reset_low && chance(50)) begin
      reset_phase = 8;
      reset_value = 1'b1;
    end
  endtask

  function automatic bit calm();
    return !core_reset_on && rst_n && port_enable && sync_port_enable && reset_phase == 0;
  endfunction

  // samples of the outputs just after the edge
  logic sample_in_ready;
  logic sample_out_valid;
  logic [WIDTH-1:0] sample_out_data;
  logic sample_empty;
  logic sample_port_enable;
  // the last edge, as seen just before it
  bit edge_reset = 1'b0;
  bit edge_offered = 1'b0;
  logic [WIDTH-1:0] edge_offered_data;
  // full-rate stretch in progress
  bit full_rate = 1'b0;
  int unsigned full_rate_edge = 0;
  int unsigned stretch_beats = 0;

  task automatic check_after_edge();
    int unsigned held = reference.size();
    sample_in_ready = in_ready;
    sample_out_valid = out_valid;
    sample_out_data = out_data;
    sample_empty = empty;
    sample_port_enable = port_enable;
    if (!armed)
      return;
    `SLICE_CHECK(CHECK_VALID, out_valid == (port_enable && held > 0),
                 $sformatf("out_valid %b with port_enable %b and %0d held", out_valid, port_enable, held))
    if (out_valid)
      `SLICE_CHECK(CHECK_ORDER, out_data == reference[0],
                   $sformatf("out_data %h offered where %h is next", out_data, reference[0]))
    if (!port_enable)
      `SLICE_CHECK(CHECK_GATE, !out_valid, "out_valid high while port_enable is low")
    `SLICE_CHECK(CHECK_EMPTY, empty == (held == 0), $sformatf("empty %b with %0d held", empty, held))
    // With one beat held either value keeps the rules, and the full-rate stretches judge it.
    if (!edge_reset && held != 1)
      `SLICE_CHECK(CHECK_READY, in_ready == (held == 0), $sformatf("in_ready %b with %0d held", in_ready, held))
    if (edge_offered && !edge_reset) begin
      if (port_enable) begin
        `SLICE_CHECK(CHECK_HOLD, out_valid, "out_valid fell before out_ready")
        `SLICE_CHECK(CHECK_HOLD, out_data == edge_offered_data,
                     $sformatf("out_data changed from %h to %h before out_ready", edge_offered_data, out_data))
      end else begin
        `SLICE_CHECK(CHECK_RESET_HELD, !out_valid, "out_valid high after port_enable fell")
      end
    end
    // in_ready is free while rst_n stays low, and high once it has risen
    if (edge_reset) begin
      `SLICE_CHECK(CHECK_RESET, empty && !out_valid, "slice not empty after a reset edge")
      if (rst_n)
        `SLICE_CHECK(CHECK_RESET, in_ready, "in_ready low after reset")
    end
  endtask

  // nothing that the slice drives may follow its inputs within the cycle
  task automatic check_in_cycle();
    if (!armed)
      return;
    `SLICE_CHECK(CHECK_READY_STABLE, in_ready == sample_in_ready,
                 $sformatf("in_ready %b within the cycle, %b after the edge (in_valid %b, out_ready %b)",
                           in_ready, sample_in_ready, in_valid, out_ready))
    `SLICE_CHECK(CHECK_OUTPUT_STABLE, out_valid == (sample_out_valid && port_enable),
                 $sformatf("out_valid %b within the cycle, %b after the edge (in_valid %b, port_enable %b)",
                           out_valid, sample_out_valid, in_valid, port_enable))
    `SLICE_CHECK(CHECK_OUTPUT_STABLE, empty == sample_empty,
                 $sformatf("empty %b within the cycle, %b after the edge", empty, sample_empty))
    if (port_enable == sample_port_enable)
      `SLICE_CHECK(CHECK_OUTPUT_STABLE, out_data == sample_out_data,
                   $sformatf("out_data went from %h to %h within the cycle", sample_out_data, out_data))
    if (!port_enable) begin
      `SLICE_CHECK(CHECK_GATE, !out_valid, "out_valid high while port_enable is low")
      if (sample_out_valid)
        `SLICE_CHECK(CHECK_RESET_HELD, !out_valid, "out_valid stayed high as port_enable fell")
    end
  endtask

  // inputs that change within the cycle, both ways, before their values for the edge; a
  // full-rate stretch holds them high throughout
  task automatic glitch(bit second);
    if (full_rate)
      return;
    if (second) begin
      in_valid = ~in_valid;
      out_ready = ~out_ready;
      in_data = ~in_data;
    end else begin
      in_valid = chance(50);
      out_ready = chance(50);
      in_data = noise;
    end
  endtask

  task automatic drive_final();
    // A master in reset may drop its beat, as the block's masters do behind port_enable.
    if (pending && !sync_port_enable && chance(30))
      pending = 1'b0;
    if (!pending && (full_rate || chance(valid_percent))) begin
      pending = 1'b1;
      pending_data = beat_word();
      serial++;
    end
    in_valid = pending;
    in_data = pending ? pending_data : ~noise;
    out_ready = full_rate || chance(ready_percent);
  endtask

  // the edge as the reference sees it, from the values just before it
  task automatic record_edge();
    bit push = in_valid && in_ready;
    bit pop = out_valid && out_ready;
    if (!rst_n && !armed)
      armed = 1'b1;
    edge_reset = !rst_n;
    edge_offered = 1'b0;
    if (!armed)
      return;
    if (!rst_n) begin
      reference.delete();
      pending = 1'b0;
    end else begin
      if (pop) begin
        `SLICE_CHECK(CHECK_ORDER, reference.size() > 0, "a beat left an empty slice")
        `SLICE_CHECK(CHECK_ORDER, out_data == reference[0],
                     $sformatf("out_data %h taken where %h is next", out_data, reference[0]))
        if (reference.size() > 0)
          void'(reference.pop_front());
        beats_out++;
      end
      if (push) begin
        reference.push_back(in_data);
        pending = 1'b0;
        beats_in++;
        `SLICE_CHECK(CHECK_ORDER, reference.size() <= 2, "a third beat was taken")
      end
      edge_offered = out_valid && !out_ready;
      edge_offered_data = out_data;
    end
    if (full_rate) begin
      full_rate_edge++;
      if (full_rate_edge > 1) begin
        `SLICE_FLAG(CHECK_FULL_RATE, push && pop,
                     $sformatf("at edge %0d of a stretch in_ready %b, out_valid %b", full_rate_edge, in_ready, out_valid))
        stretch_beats++;
      end
    end
  endtask

  // test plan, one segment after another, each chosen at the end of the last
  typedef enum int {
    SEGMENT_START,
    SEGMENT_SETTLE,
    SEGMENT_RANDOM,
    SEGMENT_FULL_RATE,
    SEGMENT_FILL,
    SEGMENT_HELD_RESET,
    SEGMENT_RECOVER
  } segment_t;

  // the first full-rate stretch, after the first reset
  localparam int unsigned LONG_STRETCH = 1000;

  segment_t segment = SEGMENT_START;
  segment_t settle_target = SEGMENT_RANDOM;
  int unsigned segment_left = 4;
  int unsigned settle_cycles = 0;
  int unsigned stretch_length = 0;
  bit finished = 1'b0;

  task automatic begin_segment(segment_t kind);
    segment = kind;
    case (kind)
      SEGMENT_RANDOM: begin
        valid_percent = chance(20) ? 90 + draw_below(11) : draw_below(5) * 25;
        ready_percent = chance(20) ? 90 + draw_below(11) : draw_below(5) * 25;
        reset_permille = chance(40) ? 5 + draw_below(20) : 0;
        segment_left = 10 + draw_below(300);
      end
      SEGMENT_FULL_RATE: begin
        full_rate = 1'b1;
        full_rate_edge = 0;
        stretch_beats = 0;
        stretch_length = full_rate_cycles == 0 ? LONG_STRETCH : 20 + draw_below(200);
        segment_left = stretch_length;
      end
      // The slice fills under a low out_ready, and the core reset then starts at a random
      // phase with out_ready still low, as a core reset with WREADY low at the port.
      SEGMENT_FILL: begin
        valid_percent = 100;
        ready_percent = 0;
        segment_left = 3 + draw_below(3);
      end
      SEGMENT_HELD_RESET: begin
        hold_reset_low = 1'b1;
        start_reset(0);
        segment_left = 2 + draw_below(4);
      end
      SEGMENT_RECOVER: begin
        hold_reset_low = 1'b0;
        segment_left = 4;
      end
      default: begin
        settle_cycles = 0;
        segment_left = 1;
      end
    endcase
  endtask

  task automatic begin_next();
    int unsigned choice = draw_below(10);
    if (cycle >= CYCLES) begin
      finished = 1'b1;
      settle_target = SEGMENT_RANDOM;
      begin_segment(SEGMENT_SETTLE);
    end else if (choice < 2) begin
      settle_target = choice == 0 ? SEGMENT_FULL_RATE : SEGMENT_FILL;
      begin_segment(SEGMENT_SETTLE);
    end else begin
      begin_segment(SEGMENT_RANDOM);
    end
  endtask

  task automatic end_segment();
    case (segment)
      SEGMENT_START: begin
        hold_reset_low = 1'b0;
        settle_target = SEGMENT_FULL_RATE;
        begin_segment(SEGMENT_SETTLE);
      end
      SEGMENT_SETTLE: begin
        if (calm() && !hold_reset_low) begin
          begin_segment(settle_target);
        end else begin
          settle_cycles++;
          segment_left = 1;
          `SLICE_CHECK(CHECK_RESET, settle_cycles <= 50, "core reset did not end")
        end
      end
      SEGMENT_FULL_RATE: begin
        full_rate = 1'b0;
        `SLICE_CHECK(CHECK_FULL_RATE, stretch_beats == stretch_length - 1,
                     $sformatf("%0d beats in the %0d cycles after the first", stretch_beats, stretch_length - 1))
        full_rate_cycles += stretch_length - 1;
        full_rate_beats += stretch_beats;
        begin_next();
      end
      SEGMENT_FILL:       begin_segment(SEGMENT_HELD_RESET);
      SEGMENT_HELD_RESET: begin_segment(SEGMENT_RECOVER);
      default: begin
        reset_permille = 0;
        begin_next();
      end
    endcase
  endtask

  task automatic plan_cycle();
    if (segment_left == 0)
      end_segment();
    segment_left--;
  endtask

  task automatic finish_run();
    if (!armed)
      fail("the first reset never reached the slice");
    for (int kind = 0; kind < CHECK_KINDS; kind++)
      if (checks[kind] < MINIMUM[kind])
        fail($sformatf("only %0d %s checks, at least %0d needed", checks[kind],
                       check_name(check_kind_t'(kind)), MINIMUM[kind]));
    $display("width %0d: %0d cycles, %0d beats in, %0d beats out, %0d resets, full rate %0d beats in %0d cycles",
             WIDTH, cycle, beats_in, beats_out, resets, full_rate_beats, full_rate_cycles);
    for (int kind = 0; kind < CHECK_KINDS; kind++)
      $display("width %0d: %0d %s checks", WIDTH, checks[kind], check_name(check_kind_t'(kind)));
    done = 1'b1;
  endtask

  // A cycle has ten ticks: the edge, a sample, two changes of the inputs, their final values,
  // and the reset event at one of the even ticks. The work runs under an event control rather
  // than between delays in one process, since a long process with delays becomes a coroutine
  // in Verilator's C++, which builds several times slower.
  int unsigned tick = 0;

  initial begin
    #5;
    forever #1 tick++;
  end

  always @(tick) begin
    if (tick == 1) begin
      cycle = 0;
      foreach (checks[kind])
        checks[kind] = 0;
    end
    // The random start values can wake this block at time 0, before the first tick.
    if (!done && tick > 0) begin
      case (tick % 10)
        1: begin
          clk = 1'b1;
          cycle++;
        end
        2: begin
          check_after_edge();
          plan_cycle();
          plan_reset();
          draw_noise();
        end
        3: begin
          apply_reset(2);
          glitch(1'b0);
        end
        5: begin
          apply_reset(4);
          glitch(1'b1);
        end
        6: begin
          clk = 1'b0;
          check_in_cycle();
        end
        7: begin
          apply_reset(6);
          drive_final();
        end
        9: begin
          apply_reset(8);
        end
        0: begin
          check_in_cycle();
          record_edge();
          if (finished && segment == SEGMENT_RANDOM)
            finish_run();
        end
        default: check_in_cycle();
      endcase
      if (failure_kind != CHECK_KINDS)
        report_failure();
    end
  end

  // watchdog, far beyond a run's length
  initial begin
    #(CYCLES * 100);
    if (!done)
      fail("watchdog");
  end
endmodule
