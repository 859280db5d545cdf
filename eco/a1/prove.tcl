yosys -import

set level $::env(LEVEL)
set netlist $::env(NETLIST)
set out $::env(OUT)
file mkdir $out
source $::env(TAPS)

set kit_flavours {L SL}
source flow/common/kit.tcl

set failures 0

proc pass {rule text} {
  puts [format "PASS  %-16s %s" $rule $text]
}

proc fail {rule text} {
  incr ::failures
  puts [format "FAIL  %-16s %s" $rule $text]
}

# CELL MODELS
# Gates and flops from their Liberty functions. Clock gates, memories and
# the partition have none, and are cut out below.
foreach lib [kit_liberty slow] {
  read_liberty -ignore_miss_func $lib
}
foreach lib [kit_liberty slow] {
  read_liberty -lib -nooverwrite $lib
}
foreach name {fakeram_256x128 fakeregfile_128x64 fakeram7_64x28} {
  read_liberty -lib [kit_macro_liberty $name]
}
if {$level eq "wml_quad"} {
  read_liberty -lib $::env(TILE_LIB)
}

# NETLIST
# OpenROAD may give a cell and a net one name, which Yosys refuses
set stream [open $netlist]
set text [read $stream]
close $stream
regsub -all -line {^( [A-Za-z0-9_]+ )(\\?[^ ]+)( +\()} $text {\1\2__cell\3} text
set copy [file join $out $level.proof.v]
set stream [open $copy w]
puts -nonewline $stream $text
close $stream
read_verilog $copy
hierarchy -top $level
yosys delete t:TAPCELL* t:ICG* t:fake* t:wml_tile
flatten

# Each tap becomes a port of its own name
yosys cd $level
foreach role [lsort [array names tap]] {
  yosys rename "\\$tap($role)" tap_$role
}
yosys expose w:tap_*
yosys cd ..

# EXPECTED FUNCTIONS
# In terms of ports and of flops, where a flop's value is the inverse of its
# QN. The first checks settle which way each tapped flop holds its register.
if {$level eq "wml_tile"} {
  set ports {rst_n inject_flit link_outer_ns_in_flit link_inner_ew_in_flit link_inner_ns_in_flit link_outer_ew_in_flit}
  set declarations {
  input rst_n,
  input [256:0] inject_flit, link_outer_ns_in_flit, link_inner_ew_in_flit, link_inner_ns_in_flit, link_outer_ew_in_flit,
  }
  set roles {candidate request mcast_n mcast_d holder_n holder_d valid_n valid_d back_valid_n back_valid_d
    route_n held_n held_d}
  set body {
  // Turns that exist, by input and output role
  function automatic logic turn(int source, int sink);
    case (sink)
      0: turn = 1'b1;
      2: turn = source == 0 || source == 4;
      4: turn = source == 0 || source == 2;
      default: turn = source != sink;
    endcase
  endfunction

  wire [4:0] port_mcast = {link_outer_ew_in_flit[12], link_inner_ns_in_flit[12], link_inner_ew_in_flit[12],
                           link_outer_ns_in_flit[12], inject_flit[12]};
  wire [4:0] mcast = ~mcast_n;
  wire [4:0] holder = ~holder_n;
  wire [4:0] valid = ~valid_n;
  wire [24:0] route;                         // [input * 5 + output]
  wire [24:0] lock;                          // [input * 5 + output]
  wire [4:0] locked;
  wire [4:0] reserved;
  wire [4:0] expected_candidate;

  for (genvar i = 0; i < 5; i++) begin : g_turn_input
    for (genvar o = 0; o < 5; o++) begin : g_turn_output
      assign route[i * 5 + o] = turn(i, o) & ~route_n[i * 5 + o];
      assign lock[i * 5 + o] = turn(i, o) & ~held_n[o * 5 + i];
    end
  end

  for (genvar o = 0; o < 5; o++) begin : g_output
    assign locked[o] = lock[o] | lock[5 + o] | lock[10 + o] | lock[15 + o] | lock[20 + o];
    assign reserved[o] = holder[0] & route[o] | holder[1] & route[5 + o] | holder[2] & route[10 + o]
                       | holder[3] & route[15 + o] | holder[4] & route[20 + o];
  end

  for (genvar i = 0; i < 5; i++) begin : g_input
    wire head = valid[i] & lock[i * 5 +: 5] == 5'b0;
    wire lock_clear = (route[i * 5 +: 5] & locked) == 5'b0;
    wire reserve_clear = holder[i] | (route[i * 5 +: 5] & reserved) == 5'b0;
    assign expected_candidate[i] = head & lock_clear & (reserve_clear | ~mcast[i]);
  end

  wire unicast_waiting = (expected_candidate & ~mcast) != 5'b0;
  wire [4:0] expected_request = expected_candidate & ~(mcast & {5{unicast_waiting}});

  assign holder_reset = rst_n | holder_d == 5'b0;
  assign valid_reset = rst_n | valid_d == 5'b0;
  assign back_valid_reset = rst_n | back_valid_d == 5'b0;
  assign lock_reset = rst_n | held_d == 25'b0;
  assign mcast_from_port = (~back_valid_n | (mcast_d ~^ port_mcast)) == 5'b11111;
  assign candidate_a1 = candidate == expected_candidate;
  assign request_masked = request == expected_request;
  }
  set checks {holder_reset valid_reset back_valid_reset lock_reset mcast_from_port candidate_a1 request_masked}
} else {
  set ports {rst_n presetn test_mode axi_rvalid axi_rresp axi_rready apb_psel apb_penable apb_pwrite
    apb_paddr apb_pwdata apb_pready apb_pslverr}
  set declarations {
  input rst_n, presetn, test_mode, axi_rvalid, apb_psel, apb_penable, apb_pwrite,
  input [1:0] axi_rresp,
  input [11:0] apb_paddr,
  input [31:0] apb_pwdata,
  output axi_rready, apb_pready, apb_pslverr,
  }
  set roles {fetch_error_n fetch_error_d clear_first_n clear_first_d clear_sync_n clear_sync_d
    clear_pulse_n clear_pulse_d error_first_n error_first_d error_sync_n error_sync_d core_rst_n_n
    apb_reset_second_n core_view_second_n prdata_16_d}

  # The A0 read value of bit 16 and its enable, in the form that the patch
  # found: a NOR of inverted enable and value, or an OA21 of two value terms
  # and the enable
  if {[info exists tap(read_off)]} {
    lappend roles read_off value_16_n
    set read_16 {~(read_off | value_16_n)}
  } else {
    lappend roles read_on value_16_a value_16_b
    set read_16 {read_on & (value_16_a | value_16_b)}
  }
  set body {
  wire core_rst = ~core_rst_n_n;
  wire apb_rst = test_mode ? presetn : ~apb_reset_second_n;
  wire core_in_reset = ~(test_mode ? rst_n : ~core_view_second_n);
  wire register_write = apb_psel & apb_penable & apb_pwrite & apb_pready & ~apb_pslverr;
  wire select_status = apb_paddr[11:2] == 10'd4;
  wire status_read = apb_rst & apb_psel & ~apb_pready & ~apb_pwrite & select_status & ~core_in_reset;
  assign flag = fetch_error_d == (core_rst & ((axi_rvalid & axi_rready & axi_rresp[1]) | (~fetch_error_n & clear_sync_n)));
  assign clear_first = clear_first_d == (core_rst & ~clear_pulse_n);
  assign clear_sync = clear_sync_d == (core_rst & ~clear_first_n);
  assign clear_pulse = clear_pulse_d == (register_write & select_status & apb_pwdata[16]);
  assign error_first = error_first_d == (apb_rst & ~fetch_error_n);
  assign error_sync = error_sync_d == (apb_rst & ~error_first_n);
  assign status_16 = prdata_16_d == (READ_16 | (status_read & ~error_sync_n));
  }
  set body [string map [list READ_16 $read_16] $body]
  set checks {flag clear_first clear_sync clear_pulse error_first error_sync status_16}
}

set text "module a1_proof (\n$declarations"
append text "  output [join $checks {, }]\n);\n"
# A role tapped by bit is a vector of 5 bits, or of 25 for the route and
# lock bits. Bits without a tap (turns that do not exist) are tied to 0.
set connections [lmap port $ports {format ".%s(%s)" $port $port}]
array set tapped_bits {}
foreach role [lsort [array names tap]] {
  if {[regexp {^(.*)_([0-9]+)$} $role -> name bit] && [lsearch -exact $roles $name] >= 0} {
    lappend connections ".tap_$role\($name\[$bit\])"
    lappend tapped_bits($name) $bit
  } else {
    lappend connections ".tap_$role\($role)"
  }
}
foreach role $roles {
  if {![info exists tapped_bits($role)]} {
    append text "  wire $role;\n"
    continue
  }
  set width [expr {[tcl::mathfunc::max {*}$tapped_bits($role)] < 5 ? 5 : 25}]
  append text "  wire \[[expr {$width - 1}]:0\] $role;\n"
  for {set bit 0} {$bit < $width} {incr bit} {
    if {[lsearch -exact $tapped_bits($role) $bit] < 0} {
      append text "  assign $role\[$bit\] = 1'b0;\n"
    }
  }
}
append text "  $level netlist (\n    [join $connections ",\n    "]\n  );\n$body\nendmodule\n"
set wrapper [file join $out $level.proof_top.sv]
set stream [open $wrapper w]
puts $stream $text
close $stream
read_verilog -sv $wrapper
hierarchy -top a1_proof
flatten
async2sync
opt_clean -purge

# PROOFS
# Every flop starts free, so each check holds in any state. A failed proof
# stops Yosys under -verify, so the verdict is read from the solver's log.
foreach check $checks {
  set report [file join $out $check.sat.log]
  tee -q -o $report sat -seq 1 -prove $check 1 -show-ports a1_proof
  set stream [open $report]
  set result [read $stream]
  close $stream
  if {[string match "*no model found: SUCCESS!*" $result]} {
    pass $check "holds for every input and register state"
  } else {
    fail $check "fails, the counterexample is in [file tail $report]"
  }
}
if {$failures > 0} {
  exit 1
}
