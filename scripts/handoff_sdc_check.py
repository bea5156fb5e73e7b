#!/usr/bin/env python3
"""Hand-off SDC check"""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

DESIGN = "ilkn_bridge"
TOLERANCE_PS = 0.5
MODES = ("func", "shift")
CORNERS = {"SS": "slow", "FF": "fast"}

# Port groups: name, direction, ports
PORT_GROUPS = [
    ("fabric_inputs", "input",
     "s_tx_tvalid s_tx_tdata[*] s_tx_tkeep[*] s_tx_tlast s_tx_tdest[*] m_rx_tready rx_credit_valid rx_credit_channel[*]"),
    ("fabric_outputs", "output",
     "s_tx_tready tx_credit_valid tx_credit_channel[*] m_rx_tvalid m_rx_tdata[*] m_rx_tkeep[*] m_rx_tlast m_rx_tuser "
     "m_rx_tdest[*] link_up link_error"),
    ("receive_lanes_a", "input", "rx_lane0_data[*] rx_lane1_data[*] rx_lane2_data[*] rx_lane3_data[*]"),
    ("receive_lanes_b", "input", "rx_lane4_data[*] rx_lane5_data[*] rx_lane6_data[*] rx_lane7_data[*]"),
    ("transmit_lanes_a", "output", "tx_lane0_data[*] tx_lane1_data[*] tx_lane2_data[*] tx_lane3_data[*]"),
    ("transmit_lanes_b", "output", "tx_lane4_data[*] tx_lane5_data[*] tx_lane6_data[*] tx_lane7_data[*]"),
    ("forwarded_clocks", "output", "tx_clk_a tx_clk_b"),
    ("core_scan_inputs", "input", "scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]"),
    ("core_scan_outputs", "output", "scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]"),
    ("receive_scan_a", "input", "scan_in[6]"),
    ("receive_scan_b", "input", "scan_in[7]"),
    ("receive_scan_out_a", "output", "scan_out[6]"),
    ("receive_scan_out_b", "output", "scan_out[7]"),
    ("scan_enable", "input", "scan_en"),
    ("resets", "input", "rst_n rx_rst_a_n rx_rst_b_n"),
]

# Worst setup and hold slack of each port group, written as one tab-separated row a group and side
REPORT_TCL = r"""
proc worst_port_slack {direction ports side} {
  set found {}
  set ends [find_timing_paths [expr {$direction eq "input" ? "-from" : "-to"}] $ports -path_delay $side \
    -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  foreach end $ends {
    set slack [expr {[$end slack] * 1e12}]
    if {![llength $found] || $slack < [lindex $found 0]} {
      set found [list $slack [get_full_name [$end pin]]]
    }
  }
  return $found
}

set table [open $result_file.partial w]
foreach {group direction patterns} $port_groups {
  set ports [get_ports -quiet $patterns]
  if {![llength $ports]} {
    error "port group $group matches no port"
  }
  foreach side {max min} {
    set found [worst_port_slack $direction $ports $side]
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    if {[llength $found]} {
      puts $table [format "%s\t%s\t%.3f\t%s" $group $check {*}$found]
    } else {
      puts $table "$group\t$check\tnone\t-"
    }
  }
  puts "handoff_sdc_check: timed $group"
}
close $table
file rename -force $result_file.partial $result_file
"""

# The sign-off constraints in a flow session on the final database
REFERENCE_TCL = r"""
source flow/common.tcl
set_thread_count $threads
read_db $database
read_timing_views $timing_view
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
"""

# The hand-off constraints in a plain OpenSTA session: Liberty, netlist, parasitics and the SDC alone
HANDOFF_TCL = r"""
source flow/config.tcl
define_corners $timing_view
foreach vt $place_vts {
  foreach library [kit_libs $vt $kit_corner] {
    read_liberty -corner $timing_view $library
  }
}
foreach library $macro_libs {
  read_liberty -corner $timing_view $library
}
read_verilog $netlist
link_design ilkn_bridge
read_spef $spef
set ::ilkn_bridge_corner $kit_corner
read_sdc $sdc
"""

# Free scan_en in shift after the hand-off SDC is read, as the flow does, since OpenSTA passes no clock edge
# through the kit's clock gate while its SE is held at 1. The reference reads a copy that never holds it, so
# both sessions time the same paths.
FREE_SCAN_ENABLE_TCL = "unset_case_analysis [get_ports scan_en]\n"


def tcl_word(text):
    return "{" + text + "}"


def session_script(role, mode, kit_corner, args, sdc, result_file):
    """Return the Tcl of one timing session."""
    settings = {
        "timing_view": CORNERS[kit_corner],
        "kit_corner": kit_corner,
        "threads": str(args.threads),
        "database": os.path.join(args.build, "6_final.odb"),
        "netlist": os.path.join(args.views, f"{DESIGN}.v"),
        "spef": os.path.join(args.views, f"{DESIGN}.spef"),
        "sdc": sdc,
        "result_file": result_file,
    }
    lines = [f"set {name} {tcl_word(value)}" for name, value in settings.items()]
    groups = " ".join(f"{name} {direction} {tcl_word(ports)}" for name, direction, ports in PORT_GROUPS)
    lines.append(f"set port_groups {tcl_word(groups)}")
    body = REFERENCE_TCL if role == "reference" else HANDOFF_TCL
    if mode == "shift" and role == "handoff":
        body += FREE_SCAN_ENABLE_TCL
    return "\n".join(lines) + "\n" + body + REPORT_TCL


def reference_sdc(mode, out):
    """Return the sign-off constraints of a mode as the reference session reads them.

    In shift, scan_en is left free while the file is read, not only after it: the register nearest the mean
    scan_clk arrival is chosen as the file is read, and with scan_en held at 1 the kit's clock gates would
    leave every gated register out of that mean, which sign-off counts.
    """
    source = os.path.join("constraints", f"{mode}.sdc")
    if mode != "shift":
        return source
    with open(source) as handle:
        lines = handle.readlines()
    kept = [line for line in lines if not re.match(r"\s*set_case_analysis\s+\S+\s+\[get_ports scan_en\]", line)]
    if len(kept) != len(lines) - 1:
        raise RuntimeError(f"{source} holds {len(lines) - len(kept)} case analyses on scan_en, expected one")
    copy = os.path.join(out, f"reference.{mode}.sdc")
    with open(copy, "w") as handle:
        handle.writelines(kept)
    return copy


def run_session(role, mode, kit_corner, args):
    """Run one session; return its name, its slacks by group and check, and a failure message or None."""
    name = f"{role}.{mode}.{kit_corner}"
    result_file = os.path.join(args.out, f"{name}.tsv")
    script = os.path.join(args.out, f"{name}.tcl")
    log = os.path.join(args.out, f"{name}.log")
    if role == "reference":
        sdc = reference_sdc(mode, args.out)
        command = ["openroad", "-no_init", "-exit", script]
    else:
        sdc = os.path.join(args.handoff, f"{DESIGN}.{mode}.sdc")
        command = ["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", script]
    if os.path.exists(result_file):
        os.remove(result_file)
    with open(script, "w") as handle:
        handle.write(session_script(role, mode, kit_corner, args, sdc, result_file))
    print(f"handoff_sdc_check: {name}: running {' '.join(command)} (log {log})", flush=True)
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(result_file):
        with open(log) as handle:
            errors = [line.strip() for line in handle if re.match(r"(Error|\[ERROR)", line)]
        reason = errors[-1] if errors else f"exit code {result.returncode} and no {result_file}"
        return name, {}, f"{name} did not run: {reason}"
    slacks = {}
    with open(result_file) as handle:
        for line in handle:
            group, check, slack, endpoint = line.rstrip("\n").split("\t")
            slacks[group, check] = (None if slack == "none" else float(slack), endpoint)
    print(f"handoff_sdc_check: {name}: done", flush=True)
    return name, slacks, None


def slack_text(value):
    return "none" if value is None else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="flow build folder with 6_final.odb")
    parser.add_argument("--views", help="folder of the hand-off netlist and SPEF (default BUILD/views)")
    parser.add_argument("--handoff", help="folder of the hand-off SDC files (default the views folder)")
    parser.add_argument("--out", required=True, help="folder for the sessions' scripts, logs and tables")
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--threads", type=int, default=2, help="threads of each session")
    parser.add_argument("--jobs", type=int, default=2, help="sessions side by side")
    args = parser.parse_args()
    args.views = args.views or os.path.join(args.build, "views")
    args.handoff = args.handoff or args.views
    os.makedirs(args.out, exist_ok=True)

    # Check the inputs
    inputs = [os.path.join(args.build, "6_final.odb"), os.path.join(args.views, f"{DESIGN}.v"),
              os.path.join(args.views, f"{DESIGN}.spef")]
    inputs += [os.path.join(args.handoff, f"{DESIGN}.{mode}.sdc") for mode in args.modes]
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        print(f"handoff_sdc_check: FAIL: missing input {missing[0]}")
        return 1

    # Time the reference and the hand-off sessions
    sessions = [(role, mode, corner) for mode in args.modes for corner in args.corners
                for role in ("reference", "handoff")]
    results = {}
    failures = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for name, slacks, failure in pool.map(lambda session: run_session(*session, args), sessions):
            results[name] = slacks
            if failure:
                failures.append(failure)

    # Compare every group's slacks
    passed = 0
    print()
    print(f"{'mode':6} {'corner':6} {'port group':20} {'check':6} {'sign-off ps':>12} {'hand-off ps':>12} "
          f"{'difference':>10}  verdict")
    for mode in args.modes:
        for corner in args.corners:
            reference = results.get(f"reference.{mode}.{corner}", {})
            handoff = results.get(f"handoff.{mode}.{corner}", {})
            if not reference or not handoff:
                continue
            for group, _, _ in PORT_GROUPS:
                for check in ("setup", "hold"):
                    expected, endpoint = reference[group, check]
                    measured, _ = handoff[group, check]
                    if expected is None and measured is None:
                        difference = ""
                        verdict = "pass"
                    elif expected is None or measured is None:
                        difference = "one side"
                        verdict = "FAIL"
                    else:
                        difference = f"{measured - expected:+.3f}"
                        verdict = "pass" if abs(measured - expected) <= TOLERANCE_PS else "FAIL"
                    if verdict == "pass":
                        passed += 1
                    else:
                        failures.append(f"{mode} {corner} {group} {check}: sign-off constraints give "
                                        f"{slack_text(expected)} ps, hand-off {slack_text(measured)} ps "
                                        f"(worst endpoint {endpoint})")
                    print(f"{mode:6} {corner:6} {group:20} {check:6} {slack_text(expected):>12} "
                          f"{slack_text(measured):>12} {difference:>10}  {verdict}")
    print()
    for failure in failures:
        print(f"handoff_sdc_check: {failure}")
    verdict = "PASS" if not failures else "FAIL"
    print(f"handoff_sdc_check: {verdict}, slacks compared within {TOLERANCE_PS} ps")
    print(f"handoff_sdc_check: {passed} passed, {len(failures)} failed")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
