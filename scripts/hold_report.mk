# Hold buffers by path class and input port group, at FF unless told

HOLD_REPORT_DEF ?= $(CLOCK_REPORT_DEF)
HOLD_REPORT_CORNER ?= fast
# sign-off's extracted wires for a routed layout, instead of the report's own
HOLD_REPORT_SPEF ?=
HOLD_REPORT_THREADS ?= 4
HOLD_REPORT_RUN = openroad -exit -no_init -threads $(HOLD_REPORT_THREADS)
HOLD_REPORT_SCRIPT = scripts/hold_buffer_report.tcl

.PHONY: hold-report hold-report-compare hold-report-selftest

hold-report:
	@test -n "$(HOLD_REPORT_DEF)" || (echo "no layout with a clock tree in $(BUILD_DIR)"; false)
	mkdir -p $(REPORT_DIR)
	DEF_FILE=$(HOLD_REPORT_DEF) CORNER=$(HOLD_REPORT_CORNER) SPEF_FILE=$(HOLD_REPORT_SPEF) \
	  REPORT_FILE=$(REPORT_DIR)/hold_buffers.txt CHAIN_FILE=$(REPORT_DIR)/hold_chains.tsv \
	  $(HOLD_REPORT_RUN) $(HOLD_REPORT_SCRIPT) \
	  > $(REPORT_DIR)/hold_buffers.log 2>&1 || (tail -20 $(REPORT_DIR)/hold_buffers.log; false)
	sed -n '1,/^Skew seen/p' $(REPORT_DIR)/hold_buffers.txt
	grep '^hold_' $(REPORT_DIR)/hold_buffers.txt

# Release 1.3's classes beside the layout's, with release 1.3's routed DEF as
# the reference. The layout passes only with at most the reference's count.
# The reference's hash is checked so that another layout is not taken for
# 1.3 by mistake. An empty HOLD_REFERENCE_SHA256 takes any reference.
HOLD_REFERENCE_DEF ?=
HOLD_REFERENCE_SHA256 ?= 851b4f24
HOLD_REFERENCE_PERIOD_PS ?= 1000
HOLD_REFERENCE_SPEF ?=
HOLD_COMPARE_DIR ?= $(REPORT_DIR)/hold_compare

hold-report-compare:
	@test -n "$(HOLD_REFERENCE_DEF)" || (echo "set HOLD_REFERENCE_DEF to release 1.3's routed layout"; false)
	@test -f "$(HOLD_REFERENCE_DEF)" || (echo "no reference layout at $(HOLD_REFERENCE_DEF)"; false)
	@test -n "$(HOLD_REPORT_DEF)" || (echo "no layout with a clock tree in $(BUILD_DIR)"; false)
	@test -f "$(HOLD_REPORT_DEF)" || (echo "no layout at $(HOLD_REPORT_DEF)"; false)
	@hash=$$(sha256sum $(HOLD_REFERENCE_DEF) | cut -c1-64); \
	case $$hash in \
	  $(HOLD_REFERENCE_SHA256)*) echo "reference $(HOLD_REFERENCE_DEF), sha256 $${hash:0:8}";; \
	  *) echo "reference $(HOLD_REFERENCE_DEF) has sha256 $${hash:0:8}, not $(HOLD_REFERENCE_SHA256)"; exit 1;; \
	esac
	rm -rf $(HOLD_COMPARE_DIR)
	mkdir -p $(HOLD_COMPARE_DIR)
	@compare=$(HOLD_COMPARE_DIR); \
	DEF_FILE=$(HOLD_REFERENCE_DEF) CORE_PERIOD_PS=$(HOLD_REFERENCE_PERIOD_PS) SPEF_FILE=$(HOLD_REFERENCE_SPEF) \
	  CORNER=$(HOLD_REPORT_CORNER) REPORT_FILE=$$compare/reference.txt CHAIN_FILE=$$compare/reference_chains.tsv \
	  $(HOLD_REPORT_RUN) $(HOLD_REPORT_SCRIPT) > $$compare/reference.log 2>&1 & reference=$$!; \
	DEF_FILE=$(HOLD_REPORT_DEF) SPEF_FILE=$(HOLD_REPORT_SPEF) \
	  CORNER=$(HOLD_REPORT_CORNER) REPORT_FILE=$$compare/layout.txt CHAIN_FILE=$$compare/layout_chains.tsv \
	  $(HOLD_REPORT_RUN) $(HOLD_REPORT_SCRIPT) > $$compare/layout.log 2>&1 & layout=$$!; \
	failed=""; \
	wait $$reference || { tail -5 $$compare/reference.log; failed="$$failed reference"; }; \
	wait $$layout || { tail -5 $$compare/layout.log; failed="$$failed layout"; }; \
	if [ -n "$$failed" ]; then echo "hold report failed on:$$failed"; exit 1; fi
	@awk "$$HOLD_COMPARE_AWK" $(HOLD_COMPARE_DIR)/reference.txt $(HOLD_COMPARE_DIR)/layout.txt \
	  > $(HOLD_COMPARE_DIR)/compare.txt; code=$$?; cat $(HOLD_COMPARE_DIR)/compare.txt; exit $$code

# one row a class, the input groups under their class, reference first
define HOLD_COMPARE_AWK
FNR == 1 { side++ }
FNR == 1 { source[side] = $$4 }
FNR == 2 { wires[side] = $$0; sub(/, functional.*/, "", wires[side]) }
/^hold_class / {
  if (side == 1) order[++rows] = $$2
  chains[side, $$2] = $$3; buffers[side, $$2] = $$4; skew[side, $$2] = $$8; without[side, $$2] = $$12
}
/^hold_buffers_total / { total[side] = $$2 }
function signed(value) { return value > 0 ? "+" value : value }
function row(label, name) {
  if (!((2, name) in buffers)) { missing = missing " " name; return }
  printf "%-24s %6d %7d   %6d %7d   %6s %7s   %6s %6s   %7s %7s\n", label, \
    chains[1, name], buffers[1, name], chains[2, name], buffers[2, name], \
    signed(chains[2, name] - chains[1, name]), signed(buffers[2, name] - buffers[1, name]), \
    skew[1, name], skew[2, name], without[1, name], without[2, name]
}
END {
  print "Hold buffers by class, beside the reference"
  print "reference  " source[1] ", " wires[1]
  print "layout     " source[2] ", " wires[2]
  print ""
  printf "%-24s %14s   %14s   %14s   %13s   %15s\n", "", "reference", "layout", "change", "skew", "without"
  printf "%-24s %6s %7s   %6s %7s   %6s %7s   %6s %6s   %7s %7s\n", "Class", "chains", "buffers", \
    "chains", "buffers", "chains", "buffers", "ref", "layout", "ref", "layout"
  for (index_row = 1; index_row <= rows; index_row++) {
    name = order[index_row]
    if (name ~ /\./) continue
    row(name, name)
    if (name != "input_to_register") continue
    for (index_group = 1; index_group <= rows; index_group++) {
      group = order[index_group]
      if (group ~ /^input_to_register\./) row("  " substr(group, 19), group)
    }
  }
  printf "%-24s %6s %7d   %6s %7d   %6s %7s\n", "total", "", total[1], "", total[2], "", signed(total[2] - total[1])
  print ""
  for (index_row = 1; index_row <= rows; index_row++) {
    name = order[index_row]
    printf "hold_compare %-34s %5d %5d  %5d %5d  %6s\n", name, chains[1, name], buffers[1, name], \
      chains[2, name], buffers[2, name], signed(buffers[2, name] - buffers[1, name])
  }
  if (missing != "") { print "classes missing from the layout's report:" missing; exit 1 }
  verdict = total[2] <= total[1] ? "pass" : "FAIL"
  printf "hold_compare_total %d  at most %d  %s\n", total[2], total[1], verdict
  exit verdict == "pass" ? 0 : 1
}
endef
export HOLD_COMPARE_AWK

# The self-test passes only if the report fails, with its own message, on
# each of these damaged copies of the layout and of the script:
# no_holds      every hold<N> renamed delay<N>
# non_buffer    an inverter renamed as a hold buffer
# stray_buffer  one more hold buffer, hung on the output of the layout's first
#               hold buffer and driving nothing, so that it joins a chain
#               that is timed while it lies on no path itself
# class_dropped the script with scan_shift taken out of its class list
# group_dropped the script with axi_read taken out of its port groups
# The last two stand for a fault of the script itself, since a layout cannot
# make the sums miss a buffer. Two reports run at a time.
HOLD_SELFTEST_DIR ?= $(BUILD_DIR)/hold_broken
hold-report-selftest:
	@test -n "$(HOLD_REPORT_DEF)" || (echo "no layout with a clock tree in $(BUILD_DIR)"; false)
	@test -f "$(HOLD_REPORT_DEF)" || (echo "no layout at $(HOLD_REPORT_DEF)"; false)
	rm -rf $(HOLD_SELFTEST_DIR)
	mkdir -p $(HOLD_SELFTEST_DIR)
	@set -o pipefail; broken=$(HOLD_SELFTEST_DIR); layout=$(HOLD_REPORT_DEF); \
	fail() { echo "hold report self-test FAILED: $$*"; exit 1; }; \
	head=$$(grep -m1 -E '^ *- hold[0-9]+ (BUF|HB)' $$layout) || fail "no hold buffer in $$layout"; \
	head_name=$$(echo "$$head" | awk '{print $$2}'); \
	head_place=$$(echo "$$head" | grep -oE '\+ PLACED \( [-0-9]+ [-0-9]+ \) [A-Z]+') || fail "$$head_name is not placed"; \
	last=$$(grep -oE '^ *- hold[0-9]+ ' $$layout | tr -dc '0-9\n' | sort -n | tail -1); \
	added=hold$$((last + 1)); \
	sed -E 's/([ (])hold([0-9]+) /\1delay\2 /g' $$layout > $$broken/no_holds.def; \
	! grep -qE '[ (]hold[0-9]+ ' $$broken/no_holds.def && grep -qE '^ *- delay[0-9]+ ' $$broken/no_holds.def \
	  || fail "could not rename the hold buffers"; \
	inverter=$$(grep -m1 -oE '^ *- [_0-9a-z]+ INVx[0-9a-z]+_ASAP7_75t_[A-Z]+ ' $$layout | awk '{print $$2}') \
	  || fail "no inverter in $$layout"; \
	sed -E "s/([ (])$$inverter /\1$$added /g" $$layout > $$broken/non_buffer.def; \
	grep -qE "^ *- $$added INVx" $$broken/non_buffer.def || fail "could not rename $$inverter"; \
	awk -v name=$$added -v place="$$head_place" -v pin="( $$head_name Y )" ' \
	  /^COMPONENTS [0-9]+ ;/ { print "COMPONENTS", $$2 + 1, ";"; print "    - " name " BUFx2_ASAP7_75t_R " place " ;"; next } \
	  !hung && (at = index($$0, pin)) { \
	    at += length(pin); $$0 = substr($$0, 1, at - 1) " ( " name " A )" substr($$0, at); hung = 1 } \
	  { print } END { exit !hung }' $$layout > $$broken/stray_buffer.def \
	  && [ "$$(grep -c "( $$added A )" $$broken/stray_buffer.def)" = 1 ] \
	  || fail "could not hang $$added on the output of $$head_name"; \
	sed 's/^set class_names {scan_shift /set class_names {/' $(HOLD_REPORT_SCRIPT) > $$broken/class_dropped.tcl; \
	sed 's/^set port_groups {axi_write axi_read /set port_groups {axi_write /' $(HOLD_REPORT_SCRIPT) > $$broken/group_dropped.tcl; \
	! cmp -s $(HOLD_REPORT_SCRIPT) $$broken/class_dropped.tcl || fail "could not drop scan_shift from the script"; \
	! cmp -s $(HOLD_REPORT_SCRIPT) $$broken/group_dropped.tcl || fail "could not drop axi_read from the script"; \
	echo "broken copies of $$layout: $$added as inverter $$inverter and as a load of $$head_name, script without scan_shift and without axi_read"
	@broken=$(HOLD_SELFTEST_DIR); layout=$(HOLD_REPORT_DEF); \
	run() { \
	  DEF_FILE=$$2 CORNER=$(HOLD_REPORT_CORNER) REPORT_FILE=$$broken/$$1.txt \
	    $(HOLD_REPORT_RUN) $$3 > $$broken/$$1.log 2>&1; echo $$? > $$broken/$$1.code; \
	}; \
	run no_holds $$broken/no_holds.def $(HOLD_REPORT_SCRIPT) & \
	run non_buffer $$broken/non_buffer.def $(HOLD_REPORT_SCRIPT) & wait; \
	run stray_buffer $$broken/stray_buffer.def $(HOLD_REPORT_SCRIPT) & \
	run class_dropped $$layout $$broken/class_dropped.tcl & wait; \
	run group_dropped $$layout $$broken/group_dropped.tcl; \
	failed=""; \
	for item in "no_holds:no hold buffers (hold<N>)" "non_buffer:is a INVx" \
	    "stray_buffer:hold buffers on no path with a hold check: 1," \
	    "class_dropped:class totals of" "group_dropped:port groups of"; do \
	  case=$${item%%:*}; message=$${item#*:}; \
	  if [ "$$(cat $$broken/$$case.code)" = 0 ]; then \
	    echo "$$case: the report passed"; failed="$$failed $$case"; \
	  elif grep -qF "$$message" $$broken/$$case.log; then \
	    echo "$$case: failed as it should: $$(awk -v message="$$message" 'at = index($$0, message) { print substr($$0, at, 110); exit }' $$broken/$$case.log)"; \
	  else \
	    echo "$$case: failed without the expected message"; tail -5 $$broken/$$case.log; failed="$$failed $$case"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "hold report self-test FAILED:$$failed"; exit 1; fi; \
	echo "hold report self-test passed: the report fails on each broken copy"
