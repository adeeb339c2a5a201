// Core reset during a ring access, on a generic-gate netlist of the ring side
`timescale 1ps/100fs

module ring_core_reset_tb;
  import ring_gate_pkg::*;

  localparam realtime RING_PERIOD = 5000.0;
  localparam realtime CORE_HALF_PERIOD = 500.0;
  localparam realtime INPUT_DELAY = 1000.0;
  localparam realtime RESET_DELAY = 1700.0;
  localparam realtime CORE_LOGIC_DELAY = 50.0;
  localparam int PACKET_BYTES = 6;
  localparam int RESPONSE_LIMIT = 16;
  localparam int LISTEN_CYCLES = RESPONSE_LIMIT + PACKET_BYTES + 8;
  localparam int RESET_CYCLES = 3;
  localparam int SETTLE_CYCLES = 10;
  localparam int ARM_CYCLES = 24;
  localparam int HOLD_BACK_CYCLES = 40;
  localparam int MAX_MESSAGES = 200;
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CTRL = 8'h01;
  localparam logic [31:0] ID_VALUE = 32'h5246_4301;

  // run settings
  string test_case = "A";
  int seed = 1;
  int offset_from = -400;
  int offset_to = 60;
  int offset_step = 2;
  int coarse_from = 0;
  int coarse_step = 10;
  int drop_response = 0;
  real core_phase = 0.0;

  // clocks
  // Five core periods make one ring period, so the phase of core_clk stays where the run puts it.
  // The default phases end in 0.3 ps, so that no core edge meets a change on the ring side, which
  // all fall on whole picoseconds.
  logic ring_clk = 1'b0;
  logic core_clk = 1'b0;

  initial begin
    forever begin
      #(RING_PERIOD / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  initial begin
    wait (core_phase > 0.0);
    #(core_phase);
    forever begin
      core_clk = 1'b1;
      #(CORE_HALF_PERIOD);
      core_clk = 1'b0;
      #(CORE_HALF_PERIOD);
    end
  end

  // ring side
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic [7:0] ring_in = 8'h00;
  wire [7:0] ring_out;
  wire core_reset_n;
  wire ring_request;
  wire ring_write;
  wire [7:0] ring_address;
  wire [31:0] ring_write_data;
  wire ring_acknowledge;
  wire [31:0] ring_read_data;
  wire [1:0] ring_status;

  rfc_ring_side dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .test_mode(1'b0),
    .ring_node_clk(ring_clk),
    .ring_node_id(2'd0),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .core_reset_n(core_reset_n),
    .ring_request(ring_request),
    .ring_write(ring_write),
    .ring_address(ring_address),
    .ring_write_data(ring_write_data),
    .ring_acknowledge(ring_acknowledge),
    .ring_read_data(ring_read_data),
    .ring_status(ring_status)
  );

  // core side
  // The request comes through two core flops. Acknowledge, read data and status are flops whose
  // synchronous reset is core_reset_n, so a fall of core_reset_n close to a core edge can clear
  // some of them one edge before the others. The rest of the core's state is behavioural.
  wire request_stage;
  wire request_sync;

  ring_gate_flop #(.CORE_MODEL(1'b1)) u_request_stage (
    .C(core_clk), .D(ring_request), .R(1'b1), .Q(request_stage)
  );
  ring_gate_flop #(.CORE_MODEL(1'b1)) u_request_sync (
    .C(core_clk), .D(request_stage), .R(1'b1), .Q(request_sync)
  );

  int hold_back = 0;
  logic seen_low = 1'b0;
  int arm_count = 0;
  logic waiting = 1'b0;
  int wait_count = 0;
  logic access = 1'b0;
  logic access_write;
  logic [7:0] access_address;
  logic [31:0] access_data;
  logic [31:0] control = '0;
  realtime acknowledge_rise_time = -1.0;
  realtime acknowledge_drop_time = -1.0;

  wire armed = seen_low && (arm_count == ARM_CYCLES);
  wire take_request = (request_sync === 1'b1) && armed && !waiting && !access && (ring_acknowledge === 1'b0);
  wire mapped = (access_address == ADDRESS_ID) || (access_address == ADDRESS_CTRL);
  wire [31:0] read_value = (access_address == ADDRESS_ID) ? ID_VALUE
                         : (access_address == ADDRESS_CTRL) ? control : 32'h0;

  wire acknowledge_next = core_reset_n && (access || (ring_acknowledge && request_sync));
  wire [31:0] read_data_next = !core_reset_n ? 32'h0 : access ? read_value : ring_read_data;
  wire [1:0] status_next = !core_reset_n ? 2'd0 : access ? (mapped ? 2'd0 : 2'd2) : ring_status;

  ring_gate_flop #(.CORE_MODEL(1'b1)) u_acknowledge (
    .C(core_clk), .D(acknowledge_next), .R(1'b1), .Q(ring_acknowledge)
  );

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_read_data
    ring_gate_flop #(.CORE_MODEL(1'b1)) u_flop (
      .C(core_clk), .D(read_data_next[bit_index]), .R(1'b1), .Q(ring_read_data[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < 2; bit_index++) begin : g_status
    ring_gate_flop #(.CORE_MODEL(1'b1)) u_flop (
      .C(core_clk), .D(status_next[bit_index]), .R(1'b1), .Q(ring_status[bit_index])
    );
  end

  always @(posedge core_clk) begin
    if (core_reset_n !== 1'b1) begin
      seen_low <= #(CORE_LOGIC_DELAY) 1'b0;
      arm_count <= #(CORE_LOGIC_DELAY) 0;
      waiting <= #(CORE_LOGIC_DELAY) 1'b0;
      access <= #(CORE_LOGIC_DELAY) 1'b0;
      control <= #(CORE_LOGIC_DELAY) '0;
    end else begin
      if (request_sync === 1'b0)
        seen_low <= #(CORE_LOGIC_DELAY) 1'b1;
      if (arm_count != ARM_CYCLES)
        arm_count <= #(CORE_LOGIC_DELAY) arm_count + 1;

      // request fields are taken once, and the access is made hold_back cycles later
      if (take_request) begin
        access_write <= #(CORE_LOGIC_DELAY) ring_write;
        access_address <= #(CORE_LOGIC_DELAY) ring_address;
        access_data <= #(CORE_LOGIC_DELAY) ring_write_data;
        if (hold_back == 0) begin
          access <= #(CORE_LOGIC_DELAY) 1'b1;
        end else begin
          waiting <= #(CORE_LOGIC_DELAY) 1'b1;
          wait_count <= #(CORE_LOGIC_DELAY) hold_back - 1;
        end
      end else if (waiting) begin
        if (wait_count == 0) begin
          waiting <= #(CORE_LOGIC_DELAY) 1'b0;
          access <= #(CORE_LOGIC_DELAY) 1'b1;
        end else begin
          wait_count <= #(CORE_LOGIC_DELAY) wait_count - 1;
        end
      end else begin
        access <= #(CORE_LOGIC_DELAY) 1'b0;
      end

      if (access && access_write && access_address == ADDRESS_CTRL)
        control <= #(CORE_LOGIC_DELAY) access_data & 32'h1;
      if (ring_acknowledge === 1'b1 && request_sync === 1'b0 && acknowledge_drop_time < 0.0)
        acknowledge_drop_time = $realtime;
    end
  end

  always @(posedge ring_acknowledge)
    if (acknowledge_rise_time < 0.0)
      acknowledge_rise_time = $realtime;

  // ring output, cut into packets at ring_clk edges
  // A byte seen at an edge was sent at the edge before, which is where a response starts.
  logic [7:0] packet_bytes [PACKET_BYTES];
  logic [7:0] response_bytes [PACKET_BYTES];
  int packet_position = 0;
  realtime packet_start_time;
  realtime response_start_time;
  int response_count = 0;
  int stray_bytes = 0;
  int passed_packets = 0;
  bit drop_next = 1'b0;

  always @(posedge ring_clk) begin
    if (ring_rst_n !== 1'b1) begin
      packet_position = 0;
    end else if (packet_position != 0) begin
      packet_bytes[packet_position] = ring_out;
      packet_position++;
      if (packet_position == PACKET_BYTES) begin
        packet_position = 0;
        if (!packet_bytes[0][6]) begin
          passed_packets++;
        end else if (drop_next) begin
          drop_next = 1'b0;
        end else begin
          response_count++;
          if (response_count == 1) begin
            response_bytes = packet_bytes;
            response_start_time = packet_start_time;
          end
        end
      end
    end else if (ring_out[7] === 1'b1) begin
      packet_bytes[0] = ring_out;
      packet_start_time = $realtime - RING_PERIOD;
      packet_position = 1;
    end else if (ring_out !== 8'h00) begin
      stray_bytes++;
    end
  end

  // ring master
  realtime last_byte_time;

  task automatic send_request(input logic write, input logic [7:0] address, input logic [31:0] data);
    logic [7:0] packet [PACKET_BYTES];
    packet = '{{1'b1, 1'b0, write, 2'd0, 3'd0}, address, data[7:0], data[15:8], data[23:16], data[31:24]};
    response_count = 0;
    stray_bytes = 0;
    passed_packets = 0;
    for (int position = 0; position < PACKET_BYTES; position++) begin
      @(posedge ring_clk);
      #(INPUT_DELAY);
      ring_in = packet[position];
    end
    @(posedge ring_clk);
    last_byte_time = $realtime;
    #(INPUT_DELAY);
    ring_in = 8'h00;
  endtask

  task automatic listen();
    while ($realtime < last_byte_time + LISTEN_CYCLES * RING_PERIOD)
      @(posedge ring_clk);
    #1;
  endtask

  // checks of one response; faults are added to the trial's text
  task automatic check_response(input string name, input logic write, input logic [7:0] address,
                                input logic [31:0] data, inout string faults,
                                output int status, output logic [31:0] response_data);
    realtime start_cycles;
    status = -1;
    response_data = 'x;
    if (response_count == 0) begin
      faults = {faults, $sformatf("; %s: no response within %0d ring cycles", name, RESPONSE_LIMIT)};
    end else begin
      if (response_count > 1)
        faults = {faults, $sformatf("; %s: %0d responses", name, response_count)};
      start_cycles = (response_start_time - last_byte_time) / RING_PERIOD;
      if (start_cycles > RESPONSE_LIMIT)
        faults = {faults, $sformatf("; %s: response started %0.0f ring cycles after the last request byte",
                                    name, start_cycles)};
      status = response_bytes[0][2:0];
      response_data = {response_bytes[5], response_bytes[4], response_bytes[3], response_bytes[2]};
      if (response_bytes[0][7:3] !== {1'b1, 1'b1, write, 2'd0} || response_bytes[1] !== address)
        faults = {faults, $sformatf("; %s: response header %h %h", name, response_bytes[0], response_bytes[1])};
      if (write && response_data !== data)
        faults = {faults, $sformatf("; %s: write response data %h, sent %h", name, response_data, data)};
    end
    if (stray_bytes != 0 || passed_packets != 0)
      faults = {faults, $sformatf("; %s: %0d stray bytes and %0d passed packets on ring_out",
                                  name, stray_bytes, passed_packets)};
  endtask

  // trials
  int trials = 0;
  int failures = 0;
  int status_counts [8];
  int netlist_window_trials = 0;
  int core_window_trials = 0;
  int failed_offsets [$];
  int next_offsets [$];

  function automatic string offset_ranges();
    string text = "";
    int index = 0;
    while (index < failed_offsets.size()) begin
      int last = index;
      while (last + 1 < failed_offsets.size() && failed_offsets[last + 1] == next_offsets[last])
        last++;
      if (text != "")
        text = {text, ", "};
      if (last == index)
        text = {text, $sformatf("%0d", failed_offsets[index])};
      else
        text = {text, $sformatf("%0d..%0d", failed_offsets[index], failed_offsets[last])};
      index = last + 1;
    end
    return text == "" ? "none" : text;
  endfunction

  task automatic reset_both();
    @(posedge ring_clk);
    #(RESET_DELAY);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge ring_clk);
    #(RESET_DELAY);
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge ring_clk);
  endtask

  // One trial: the access, with core_rst_n falling fall_offset ps after the reference time, then
  // the core's release and a normal access. Without with_fall the core stays out of reset.
  task automatic run_trial(input int fall_offset, input bit with_fall, input realtime reference,
                           output string faults, output int status, output logic [31:0] response_data);
    logic write = (test_case != "C");
    logic [7:0] address = write ? ADDRESS_CTRL : ADDRESS_ID;
    logic [31:0] data = write ? 32'h0000_0001 : 32'h0;
    logic [31:0] expected = write ? data : ID_VALUE;
    realtime fall_time;
    int follow_status;
    logic [31:0] follow_data;
    bit request_at_fall;
    bit acknowledge_at_fall;
    int unsigned netlist_hits;
    int unsigned core_hits;

    faults = "";
    reset_both();
    hold_back = (test_case == "A") ? HOLD_BACK_CYCLES : 0;
    acknowledge_rise_time = -1.0;
    acknowledge_drop_time = -1.0;
    drop_next = (drop_response != 0) && (trials + 1 == drop_response);
    send_request(write, address, data);

    fall_time = last_byte_time + reference + real'(fall_offset);
    if (with_fall) begin
      if (fall_time <= $realtime)
        $fatal(1, "fall at %0.1f ps lies before the request's end", fall_time);
      #(fall_time - $realtime);
      request_at_fall = ring_request;
      acknowledge_at_fall = ring_acknowledge;
      netlist_hits = netlist_window_hits;
      core_hits = core_window_hits;
      core_rst_n = 1'b0;
    end
    listen();
    if (with_fall) begin
      if (netlist_window_hits != netlist_hits)
        netlist_window_trials++;
      if (core_window_hits != core_hits)
        core_window_trials++;
    end
    check_response("access", write, address, data, faults, status, response_data);

    // what the case must end with
    if (with_fall && (test_case == "A" || test_case == "B") && status >= 0 && status != 1)
      faults = {faults, $sformatf("; access: status %0d, expected 1", status)};
    if (with_fall && test_case == "A" && !(request_at_fall === 1'b1 && acknowledge_at_fall === 1'b0))
      faults = {faults, "; reach: the node was not waiting for acknowledge at the fall"};
    if (test_case == "C" && status == 0 && response_data !== expected)
      faults = {faults, $sformatf("; access: status 0 with read data %h, expected %h", response_data, expected)};
    if (test_case == "C" && status == 1 && response_data !== 32'h0)
      faults = {faults, $sformatf("; access: status 1 with read data %h", response_data)};
    if (test_case == "C" && with_fall && status >= 0 && status != 1
        && (acknowledge_drop_time < 0.0 || fall_time < acknowledge_drop_time))
      faults = {faults, $sformatf("; access: status %0d, but core_rst_n fell before the core dropped acknowledge",
                                  status)};
    if (test_case == "C" && !with_fall && status >= 0 && status != 0)
      faults = {faults, $sformatf("; access without a core reset: status %0d", status)};
    if (status >= 0)
      status_counts[status]++;

    // core released, then a normal access
    if (with_fall) begin
      #(RESET_DELAY);
      core_rst_n = 1'b1;
      repeat (SETTLE_CYCLES) @(posedge ring_clk);
      hold_back = 0;
      send_request(write, address, data);
      listen();
      check_response("later access", write, address, data, faults, follow_status, follow_data);
      if (follow_status > 0)
        faults = {faults, $sformatf("; later access: status %0d, expected 0", follow_status)};
      else if (follow_status == 0 && follow_data !== expected)
        faults = {faults, $sformatf("; later access: data %h, expected %h", follow_data, expected)};
    end
  endtask

  task automatic record(input int fall_offset, input int next_offset, input string faults);
    trials++;
    if (faults != "") begin
      failures++;
      failed_offsets.push_back(fall_offset);
      next_offsets.push_back(next_offset);
      if (failures <= MAX_MESSAGES)
        $display("CHECK FAIL case %s offset %0d ps%s", test_case, fall_offset, faults);
    end
  endtask

  // Case C steps finely from the acknowledge's rise until two ring cycles after the core dropped
  // it, and coarsely from there, where a fall can no longer meet the handshake.
  function automatic int next_offset(input int fall_offset);
    return fall_offset + ((test_case == "C" && fall_offset >= coarse_from) ? coarse_step : offset_step);
  endfunction

  initial begin
    string faults;
    int status;
    logic [31:0] response_data;
    realtime reference;
    realtime time_limit;
    int trial_count;

    void'($value$plusargs("case=%s", test_case));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("drop_response=%d", drop_response));
    if (!$value$plusargs("core_phase_ps=%f", core_phase))
      core_phase = 100.3 + real'((seed * 337) % 900);
    if (test_case != "A" && test_case != "B" && test_case != "C")
      $fatal(1, "unknown case %s", test_case);
    if (core_phase <= 0.0 || core_phase >= 1000.0)
      $fatal(1, "core phase %0.1f ps outside one core period", core_phase);

    // Case A falls around the second edge after the node raised its request, case B around the
    // edge at which it raises it. Case C runs once without a reset to find its window.
    if (test_case == "A") begin
      reference = 3 * RING_PERIOD;
    end else if (test_case == "B") begin
      reference = RING_PERIOD;
    end else begin
      reference = 0.0;
      run_trial(0, 1'b0, 0.0, faults, status, response_data);
      if (faults != "" || acknowledge_rise_time < 0.0 || acknowledge_drop_time < 0.0) begin
        $display("CHECK FAIL case C, access without a core reset%s", faults);
        $display("RING CORE RESET FAIL");
        $finish;
      end
      offset_from = int'(acknowledge_rise_time - last_byte_time) - 200;
      coarse_from = int'(acknowledge_drop_time - last_byte_time) + 2 * int'(RING_PERIOD);
      offset_to = int'(response_start_time - last_byte_time) + 2 * int'(RING_PERIOD);
      $display("REACH case C: acknowledge rises %0.1f ps and falls %0.1f ps, the response starts %0.1f ps after the last request byte",
               acknowledge_rise_time - last_byte_time, acknowledge_drop_time - last_byte_time,
               response_start_time - last_byte_time);
      status_counts = '{default: 0};
    end
    void'($value$plusargs("offset_from=%d", offset_from));
    void'($value$plusargs("offset_to=%d", offset_to));
    void'($value$plusargs("offset_step=%d", offset_step));
    void'($value$plusargs("coarse_from=%d", coarse_from));
    void'($value$plusargs("coarse_step=%d", coarse_step));
    if (offset_step <= 0 || coarse_step <= 0)
      $fatal(1, "steps must be positive");

    trial_count = 0;
    for (int fall_offset = offset_from; fall_offset <= offset_to; fall_offset = next_offset(fall_offset))
      trial_count++;
    time_limit = $realtime + trial_count * 150.0 * RING_PERIOD;
    fork
      begin
        #(time_limit - $realtime);
        $display("CHECK FAIL watchdog: %0d of %0d trials done in %0.0f ns", trials, trial_count, time_limit / 1000.0);
        $display("RING CORE RESET FAIL");
        $finish;
      end
    join_none

    if (test_case == "C")
      $display("RUN case C seed %0d: core phase %0.1f ps, offsets %0d to %0d ps after the last request byte, in steps of %0d ps up to %0d ps and of %0d ps from there",
               seed, core_phase, offset_from, offset_to, offset_step, coarse_from, coarse_step);
    else
      $display("RUN case %s seed %0d: core phase %0.1f ps, offsets %0d to %0d ps in steps of %0d ps from %s",
               test_case, seed, core_phase, offset_from, offset_to, offset_step,
               test_case == "A" ? "the second ring edge after the request rises" : "the ring edge at which the request rises");

    for (int fall_offset = offset_from; fall_offset <= offset_to; fall_offset = next_offset(fall_offset)) begin
      run_trial(fall_offset, 1'b1, reference, faults, status, response_data);
      record(fall_offset, next_offset(fall_offset), faults);
    end

    $display("REACH case %s: responses with status 0: %0d, status 1: %0d, none or other: %0d; trials with a sample inside a flop window after the fall: %0d in the netlist, %0d in the core",
             test_case, status_counts[0], status_counts[1], trials - status_counts[0] - status_counts[1],
             netlist_window_trials, core_window_trials);
    $display("SUMMARY case %s seed %0d, core phase %0.1f ps: %0d trials, %0d failed, failed offsets (ps): %s",
             test_case, seed, core_phase, trials, failures, offset_ranges());
    if (failures == 0 && trials > 0)
      $display("RING CORE RESET PASS");
    else
      $display("RING CORE RESET FAIL");
    $finish;
  end

endmodule
