# Hand mutants of ECO 2's RTL change, run by `make eco-mutants` on copies of the patched RTL.
# Each line: name | line of the patched rtl/rfc_regs.sv, without its indent | occurrence of that
# line (1 for the first) | the line that replaces it. A mutant whose name repeats on later lines
# makes each of those edits, in order. Every mutant must make a bench run fail.
# The control mutant "none" changes nothing and must pass every run.
none | assign base_write_taken = base_write && idle; | 1 | assign base_write_taken = base_write && idle;
taken_without_idle | assign base_write_taken = base_write && idle; | 1 | assign base_write_taken = base_write;
taken_while_busy | assign base_write_taken = base_write && idle; | 1 | assign base_write_taken = base_write && !idle;
taken_not_while_draining | assign base_write_taken = base_write && idle; | 1 | assign base_write_taken = base_write && idle && !drain;
flag_without_idle | if (base_write && !idle) begin | 1 | if (base_write) begin
flag_while_idle | if (base_write && !idle) begin | 1 | if (base_write && idle) begin
flag_any_access | if (base_write && !idle) begin | 1 | if (access && !idle) begin
flag_never_set | if (base_write && !idle) begin | 1 | if (1'b0) begin
flag_set_to_0 | base_refused <= 1'b1; | 1 | base_refused <= 1'b0;
clear_by_bit2 | end else if (write_status && access_data[3]) begin | 1 | end else if (write_status && access_data[2]) begin
clear_by_any_status_write | end else if (write_status && access_data[3]) begin | 1 | end else if (write_status) begin
clear_never | end else if (write_status && access_data[3]) begin | 1 | end else if (1'b0) begin
clear_by_any_request | end else if (write_status && access_data[3]) begin | 1 | end else if (take_request) begin
clear_sets | base_refused <= 1'b0; | 2 | base_refused <= 1'b1;
reset_sets | base_refused <= 1'b0; | 1 | base_refused <= 1'b1;
reset_keeps | base_refused <= 1'b0; | 1 | base_refused <= base_refused;
status_bit3_zero | ADDRESS_STATUS: read_value = {28'd0, base_refused, write_error_flag, read_error_flag, idle}; | 1 | ADDRESS_STATUS: read_value = {28'd0, 1'b0, write_error_flag, read_error_flag, idle};
status_bit4 | ADDRESS_STATUS: read_value = {28'd0, base_refused, write_error_flag, read_error_flag, idle}; | 1 | ADDRESS_STATUS: read_value = {27'd0, base_refused, 1'b0, write_error_flag, read_error_flag, idle};
decode_without_hdr | access_address[REG_ADDR_BITS-1:2] == ADDRESS_HDR_BASE[REG_ADDR_BITS-1:2]); | 1 | 1'b0);
decode_without_tile | (access_address[REG_ADDR_BITS-1:2] == ADDRESS_TILE_BASE[REG_ADDR_BITS-1:2] || | 1 | (1'b0 ||
decode_tile_wide | (access_address[REG_ADDR_BITS-1:2] == ADDRESS_TILE_BASE[REG_ADDR_BITS-1:2] || | 1 | (access_address[REG_ADDR_BITS-1:3] == ADDRESS_TILE_BASE[REG_ADDR_BITS-1:3] ||
decode_reads_too | assign base_write = access && access_write && | 1 | assign base_write = access &&
decode_without_access | assign base_write = access && access_write && | 1 | assign base_write = access_write &&
tile_base_as_1_3 | if (base_write_taken && access_address == ADDRESS_TILE_BASE + 8'(p)) begin | 1 | if (access && access_write && access_address == ADDRESS_TILE_BASE + 8'(p)) begin
hdr_base_as_1_3 | if (base_write_taken && access_address == ADDRESS_HDR_BASE + 8'(p)) begin | 1 | if (access && access_write && access_address == ADDRESS_HDR_BASE + 8'(p)) begin
taken_never | assign base_write_taken = base_write && idle; | 1 | assign base_write_taken = 1'b0;
tile_base0_only_gated | if (base_write_taken && access_address == ADDRESS_TILE_BASE + 8'(p)) begin | 1 | if ((p == 0 ? base_write_taken : access && access_write) && access_address == ADDRESS_TILE_BASE + 8'(p)) begin
taken_idle_late | assign base_write_taken = base_write && idle; | 1 | logic idle_q; always_ff @(posedge clk) idle_q <= idle; assign base_write_taken = base_write && idle_q;
flag_idle_late | assign base_write_taken = base_write && idle; | 1 | assign base_write_taken = base_write && idle; logic idle_q; always_ff @(posedge clk) idle_q <= idle;
flag_idle_late | if (base_write && !idle) begin | 1 | if (base_write && !idle_q) begin
both_idle_late | assign base_write_taken = base_write && idle; | 1 | logic idle_q; always_ff @(posedge clk) idle_q <= idle; assign base_write_taken = base_write && idle_q;
both_idle_late | if (base_write && !idle) begin | 1 | if (base_write && !idle_q) begin
