#!/usr/bin/env python3
# ==============================================================
# stage_report.py  Worst path of each apply and solve stage
# ==============================================================
import argparse
import json
import os
import subprocess
import sys
import tempfile

PERIOD_PS = 941.0
FLOOR_PS  = PERIOD_PS / 2
PLATFORM  = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
SOLVE     = "u_solve_ctrl"

# ==============================================================
# Stages: pipeline, stage, register name patterns
# ==============================================================

# Synthesis names the output register of the apply after the ports that
# it drives (out_y_i, out_y_q), and merges its element fields with equal
# registers of the accumulation (u_accum.s6_chain and so on); stage s6
# therefore also takes every register that drives an out_* port through
# buffers and inverters
STAGES = [
    ("apply", "s1", ["u_apply.s1_*"]),
    ("apply", "s2", ["u_apply.s2_*"]),
    ("apply", "s3", ["u_apply.s3_*"]),
    ("apply", "s4", ["u_apply.s4_*"]),
    ("apply", "s5", ["u_apply.s5_*"]),
    ("apply", "s6", ["u_apply.s6_*", "OUT_PORT_DRIVERS"]),
]
for stage in ("s1", "s2", "s3", "s4"):
    STAGES.append(("multiply-accumulate", stage, [f"{SOLVE}.*u_cmac.{stage}_*",
                                                  f"{SOLVE}.u_ldl.{stage}_*",
                                                  f"{SOLVE}.*u_backsub.{stage}_*"]))
for stage in ("s1", "s2", "s3"):
    STAGES.append(("conversion", stage, [f"{SOLVE}.u_pack.{stage}_*"]))
for stage, pattern in (("held", "held_*"), ("divisor", "divisor*"), ("remainder", "remainder*")):
    STAGES.append(("reciprocal", stage, [f"{SOLVE}.u_ldl.u_recip.{pattern}"]))

SRAM_MASTERS = ("fakeram7_256x256", "fakeram7_2048x39", "fakeram7_256x32", "fakeram_256x128")

# Every input of the macros but the clock
SRAM_INPUTS = ("addr_in", "wd_in", "we_in", "ce_in")

# ==============================================================
# Timer session
# ==============================================================

TCL_HEAD = """
foreach file [lsort [glob {platform}/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*]] {{
  if {{ [regexp {{_(LVT|RVT|SLVT)_SS_}} $file] }} {{
    read_liberty $file
  }}
}}
foreach macro {{{srams}}} {{
  read_liberty {platform}/lib/NLDM/$macro.lib
}}
read_db {database}
read_sdc {sdc}
set ::env(PLATFORM_DIR) {platform}
source {rc}
{propagate}
{parasitics}
puts "PROPAGATED [get_property [get_clocks clk] is_propagated]"

# Registers behind the out_* ports, back through buffers and inverters
proc out_port_drivers {{}} {{
  set names {{}}
  foreach bterm [[ord::get_db_block] getBTerms] {{
    if {{ ![string match out_* [$bterm getName]] || [$bterm getNet] eq "NULL" }} {{
      continue
    }}
    set net [$bterm getNet]
    for {{ set depth 0 }} {{ $depth < 16 }} {{ incr depth }} {{
      set driver ""
      foreach iterm [$net getITerms] {{
        if {{ [$iterm isOutputSignal] }} {{
          set driver $iterm
        }}
      }}
      if {{ $driver eq "" }} {{
        break
      }}
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {{ [regexp {{^(BUF|INV|HB|CKINV)}} $master] }} {{
        set net [[$inst findITerm A] getNet]
      }} else {{
        if {{ [regexp {{^(DFF|SDF)}} $master] }} {{
          lappend names [$inst getName]
        }}
        break
      }}
    }}
  }}
  return [lsort -unique $names]
}}

# SRAM macros, whose reads end some stages, and the flip-flops
set macros {{}}
set flops {{}}
set cell_by_name [dict create]
foreach cell [get_cells *] {{
  set reference [get_property $cell ref_name]
  if {{ [lsearch -exact {{{srams}}} $reference] >= 0 }} {{
    lappend macros $cell
  }} elseif {{ [regexp {{^(DFF|SDF)}} $reference] }} {{
    lappend flops $cell
    dict set cell_by_name [get_full_name $cell] $cell
  }}
}}
puts "FLOPS [llength $flops] MACROS [llength $macros]"

# Address, data and enable pins of the macros
set sram_inputs {{}}
foreach macro $macros {{
  foreach pin [get_pins -quiet -of_objects $macro -filter "direction == input"] {{
    if {{ [regexp {{^({sram_inputs})(\\[|$)}} [get_property $pin lib_pin_name]] }} {{
      lappend sram_inputs $pin
    }}
  }}
}}
puts "SRAM_INPUTS [llength $sram_inputs]"

# Flip-flops that match the patterns
proc stage_cells {{ patterns }} {{
  set cells {{}}
  foreach pattern $patterns {{
    if {{ $pattern eq "OUT_PORT_DRIVERS" }} {{
      foreach name [out_port_drivers] {{
        set name [string map [list [format %c 92] ""] $name]
        if {{ [dict exists $::cell_by_name $name] }} {{
          lappend cells [dict get $::cell_by_name $name]
        }}
      }}
    }} else {{
      foreach cell [get_cells -quiet $pattern] {{
        if {{ [regexp {{^(DFF|SDF)}} [get_property $cell ref_name]] }} {{
          lappend cells $cell
        }}
      }}
    }}
  }}
  return [lsort -unique $cells]
}}

proc data_pins {{ cells }} {{
  set pins {{}}
  foreach cell $cells {{
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {{
      if {{ [get_property $pin lib_pin_name] eq "D" }} {{
        lappend pins $pin
      }}
    }}
  }}
  return $pins
}}

# Macro pins that the registers reach, one path to each
proc sram_ends {{ cells }} {{
  set ends [find_timing_paths -path_delay max -from $cells -to $::sram_inputs \\
              -group_path_count 100000 -endpoint_path_count 1]
  set instances {{}}
  foreach end $ends {{
    lappend instances [get_full_name [get_cells -of_objects [get_property $end endpoint]]]
  }}
  return [list [llength $ends] [join [lsort -unique $instances] ,]]
}}
"""

# Drivers that the SPEF leaves without parasitics. A driver without loads
# is left out, and so is an ideal clock, whose wires the timer ignores; a
# name that cannot be looked up counts as missing.
TCL_SPEF = """
read_spef {spef}
set clock_sources {{}}
foreach clock [all_clocks] {{
  foreach source [get_property $clock sources] {{
    lappend clock_sources [get_full_name $source]
  }}
}}
with_output_to_variable annotation {{ report_parasitic_annotation -report_unannotated }}
set unannotated 0
foreach line [split $annotation "\\n"] {{
  set name [string trim $line]
  if {{ $name eq "" || [string match "Found *" $name] }} {{
    continue
  }}
  set pin [get_pins -quiet $name]
  if {{ $pin ne "" }} {{
    set net [get_nets -quiet -of_objects $pin]
    set clock [expr {{ [llength [get_property $pin clocks]] > 0 }}]
  }} elseif {{ [get_ports -quiet $name] ne "" }} {{
    set net [get_nets -quiet $name]
    set clock [expr {{ [lsearch -exact $clock_sources $name] >= 0 }}]
  }} else {{
    set net UNRESOLVED
    set clock 0
  }}
  if {{ $net eq "" || ($clock && !{propagated}) }} {{
    continue
  }}
  set loads 1
  if {{ $net ne "UNRESOLVED" }} {{
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }}
  if {{ $loads > 0 }} {{
    if {{ $unannotated < 5 }} {{
      puts "UNANNOTATED_DRIVER $name"
    }}
    incr unannotated
  }}
}}
puts "UNANNOTATED $unannotated"
"""

TCL_STAGE = """
set cells [stage_cells {{{patterns}}}]
set pins [data_pins $cells]
puts "STAGE {key} [llength $cells] [llength $pins]"
if {{ [llength $pins] > 0 }} {{
  puts "SRAM_PATHS [llength [find_timing_paths -path_delay max -from $::macros -to $pins]]"
  puts "ANY"
  report_checks -path_delay max -to $pins -format json
  puts "REGISTERS"
  report_checks -path_delay max -from $::flops -to $pins -format json
}}
if {{ [llength $cells] > 0 && [llength $::sram_inputs] > 0 }} {{
  puts "SRAM_ENDS [join [sram_ends $cells]]"
  puts "TO_SRAM"
  report_checks -path_delay max -from $cells -to $::sram_inputs -format json
}}
puts "END {key}"
"""


def run_timer(args, stages):
    if args.spef:
        parasitics = TCL_SPEF.format(spef=os.path.abspath(args.spef), propagated=int(args.propagated))
    else:
        parasitics = "estimate_parasitics -placement"
    script = TCL_HEAD.format(platform=PLATFORM, srams=" ".join(SRAM_MASTERS), database=args.database,
                             sdc=args.sdc, rc=args.rc, parasitics=parasitics,
                             sram_inputs="|".join(SRAM_INPUTS),
                             propagate="set_propagated_clock [all_clocks]" if args.propagated else "")
    for pipeline, stage, patterns in stages:
        script += TCL_STAGE.format(patterns=" ".join(patterns), key=f"{pipeline}:{stage}")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", str(args.threads),
                                 "-exit", handle.name],
                                capture_output=True, text=True, timeout=args.timeout)
    finally:
        os.unlink(handle.name)
    if result.returncode != 0:
        tail = (result.stdout + result.stderr).strip().splitlines()[-5:]
        raise RuntimeError("openroad exit %d: %s" % (result.returncode, " | ".join(tail)))
    return result.stdout

# ==============================================================
# Report parsing
# ==============================================================


def parse(text):
    session = {"propagated": None, "sram_inputs": None, "unannotated": None, "unannotated_names": []}
    stages = {}
    lines = text.splitlines()
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith("PROPAGATED "):
            session["propagated"] = line.split()[1] == "1"
        elif line.startswith("SRAM_INPUTS "):
            session["sram_inputs"] = int(line.split()[1])
        elif line.startswith("UNANNOTATED "):
            session["unannotated"] = int(line.split()[1])
        elif line.startswith("UNANNOTATED_DRIVER "):
            session["unannotated_names"].append(line.split()[1])
        elif line.startswith("STAGE "):
            _, key, cells, pins = line.split()
            body = []
            index += 1
            while index < len(lines) and lines[index] != f"END {key}":
                body.append(lines[index])
                index += 1
            if index == len(lines):
                raise RuntimeError(f"report of {key} ends early")
            stages[key] = (int(cells), int(pins), body)
        index += 1
    if session["propagated"] is None or session["sram_inputs"] is None:
        raise RuntimeError("timer session did not reach the stage queries")
    return session, stages


def cell_of(point):
    return point.get("cell", "")


def first_path(lines):
    text = "\n".join(lines)
    start = text.find("{")
    if start < 0:
        return None
    checks = json.JSONDecoder().raw_decode(text[start:])[0]["checks"]
    return checks[0] if checks else None


def section(lines, name, following):
    """Lines after the marker up to the next marker."""
    start = lines.index(name) + 1
    stops = [lines.index(other) for other in following if other in lines and lines.index(other) > start]
    return lines[start:min(stops)] if stops else lines[start:]


def figures(check, propagated, kind):
    clock_path = check.get("source_clock_path", [])
    latency = clock_path[-1]["arrival"] if (propagated and clock_path) else 0.0
    arrival = check["data_arrival_time"]
    return {
        "start":   check["startpoint"],
        "end":     check["endpoint"],
        "arrival": arrival * 1e12,
        "delay":   (arrival - latency) * 1e12,
        "slack":   check["slack"] * 1e12,
        "kind":    kind,
    }


def measure(count_pins, body, propagated):
    """Stage figures from the timer's sections.

    Into the flip-flops the worst path from anywhere tells whether the
    stage's worst path starts at a port or an SRAM read. Those are set
    aside, and the stage is then judged by its worst path from registers,
    if it has one: a stage that selects an SRAM's word with register data
    (apply s3) is judged by its register work. Paths from the stage's own
    registers into SRAM address, data and enable pins are register-to-
    register work that the same cycle holds, so they are always judged."""
    markers = ("ANY", "REGISTERS", "TO_SRAM")
    result = {"flop": None, "registers": None, "sram": None, "judged": None,
              "sram_reads": False, "sram_ends": 0, "sram_macros": ""}

    if count_pins > 0:
        sram_paths = [line for line in body if line.startswith("SRAM_PATHS ")]
        if len(sram_paths) != 1 or "ANY" not in body or "REGISTERS" not in body:
            raise RuntimeError("flip-flop sections missing")
        worst = first_path(section(body, "ANY", markers))
        if worst is None:
            raise RuntimeError("no path into the flip-flops")
        first = worst["source_path"][0]
        if cell_of(first) in SRAM_MASTERS:
            kind = "sram read"
        elif first.get("instance", "") == "":
            kind = "port"
        else:
            kind = "register"
        if kind == "register":
            worst = first_path(section(body, "REGISTERS", markers)) or worst
        else:
            registers = first_path(section(body, "REGISTERS", markers))
            if registers is not None:
                result["registers"] = figures(registers, propagated, "register")
        result["flop"] = figures(worst, propagated, kind)
        result["sram_reads"] = int(sram_paths[0].split()[1]) > 0

    ends = [line for line in body if line.startswith("SRAM_ENDS ")]
    if len(ends) != 1 or "TO_SRAM" not in body:
        raise RuntimeError("SRAM input sections missing")
    fields = ends[0].split()
    result["sram_ends"] = int(fields[1])
    result["sram_macros"] = fields[2] if len(fields) > 2 else ""
    to_sram = first_path(section(body, "TO_SRAM", markers))
    if result["sram_ends"] > 0:
        if to_sram is None:
            raise RuntimeError("SRAM inputs reached but no path reported")
        result["sram"] = figures(to_sram, propagated, "register")

    candidates = [path for path in (result["flop"], result["registers"], result["sram"])
                  if path and path["kind"] == "register"]
    if candidates:
        result["judged"] = max(candidates, key=lambda path: path["delay"])
    return result

# ==============================================================
# Stage table
# ==============================================================


def load_stages(path):
    """Lines of pipeline, stage and register patterns, # for comments."""
    stages = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            if len(fields) < 3:
                raise ValueError(f"{path}:{number}: pipeline, stage and at least one pattern expected")
            stages.append((fields[0], fields[1], fields[2:]))
    if not stages:
        raise ValueError(f"{path}: no stages")
    return stages

# ==============================================================
# Main
# ==============================================================


def report(args, stages, session, measured, out):
    propagated = session["propagated"]
    basis = f"SPEF {args.spef}" if args.spef else "placement estimate, not the routed figure"
    out(f"Slow corner, {args.database}")
    out(f"Parasitics: {basis}, clocks {'propagated' if propagated else 'ideal'}")
    out(f"Stage table: {args.stages or 'built in'}")
    out(f"Macro inputs taken as stage ends: {session['sram_inputs']} "
        f"({', '.join(SRAM_INPUTS)}; the clock is not)")
    out("")

    errors = []
    if args.spef and session["unannotated"] is None:
        errors.append("no parasitic annotation summary after reading the SPEF")
    elif args.spef and session["unannotated"] > 0:
        errors.append(f"{session['unannotated']} loaded drivers without parasitics from {args.spef} "
                      f"(first {', '.join(session['unannotated_names'])})")
    if session["sram_inputs"] == 0:
        errors.append("no SRAM address, data or enable pins found")

    # Worst path of every stage
    out(f"{'pipeline':<20} {'stage':<9} {'regs':>5} {'srams':>5} {'arrival':>8} {'stage ps':>8} {'slack':>8}  "
        f"start -> end")
    shallowest = {}
    results = {}
    for pipeline, stage, _ in stages:
        key = f"{pipeline}:{stage}"
        if key not in measured:
            errors.append(f"{key} not reported")
            continue
        count_cells, count_pins, body = measured[key]
        if count_cells == 0:
            errors.append(f"{key} has no registers")
            out(f"{pipeline:<20} {stage:<9} {0:>5} {'':>5}  no registers found")
            continue
        try:
            result = measure(count_pins, body, propagated)
        except (RuntimeError, ValueError, KeyError, IndexError) as error:
            errors.append(f"{key} unreadable ({error})")
            continue
        results[key] = result
        path = result["judged"] or result["flop"]
        if path is None:
            errors.append(f"{key} has neither data pins nor SRAM inputs to judge")
            continue
        if result["judged"] is None:
            note = f"  [worst from {'an SRAM read' if path['kind'] == 'sram read' else 'a port'}, not judged]"
        elif path is result["sram"]:
            note = "  [ends at an SRAM input]"
        elif path is result["registers"]:
            source = "an SRAM read" if result["flop"]["kind"] == "sram read" else "a port"
            note = f"  [from registers; the worst, {result['flop']['delay']:.1f} ps from {source}, set aside]"
        elif result["sram_reads"]:
            note = "  [SRAM reads also end here]"
        else:
            note = ""
        out(f"{pipeline:<20} {stage:<9} {count_cells:>5} {result['sram_ends']:>5} {path['arrival']:8.1f} "
            f"{path['delay']:8.1f} {path['slack']:8.1f}  {path['start']} -> {path['end']}{note}")
        if result["judged"] is not None:
            best = shallowest.get(pipeline)
            if best is None or path["delay"] < best[1]:
                shallowest[pipeline] = (stage, path["delay"])

    # Macro inputs by stage
    out("\nSRAM address, data and enable pins reached from each stage's registers:")
    listed = False
    for pipeline, stage, _ in stages:
        result = results.get(f"{pipeline}:{stage}")
        if result is None or result["sram"] is None:
            continue
        listed = True
        path = result["sram"]
        out(f"  {pipeline:<20} {stage:<9} {result['sram_ends']:>5} pins of {result['sram_macros']}")
        out(f"  {'':<20} {'':<9} {path['delay']:8.1f} ps, slack {path['slack']:.1f} ps, "
            f"{path['start']} -> {path['end']}")
    if not listed:
        out("  none")

    # Half-period rule
    out(f"\nShallowest register-to-register stage of each pipeline (at least {FLOOR_PS:.1f} ps):")
    for pipeline in dict.fromkeys(p for p, _, _ in stages):
        if pipeline not in shallowest:
            errors.append(f"{pipeline} has no register-to-register stage")
            continue
        stage, delay = shallowest[pipeline]
        verdict = "ok" if delay >= FLOOR_PS else "SHORT"
        out(f"  {pipeline:<20} {stage:<9} {delay:8.1f} ps  {verdict}")
        if delay < FLOOR_PS:
            errors.append(f"{pipeline} {stage} uses {delay:.1f} ps")
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--sdc", default="constraints/pimc_func.sdc")
    parser.add_argument("--spef", help="routed parasitics; without it the placement estimate is used")
    parser.add_argument("--require-spef", action="store_true", help="fail without --spef, for routed sign-off")
    parser.add_argument("--propagated", action="store_true", help="propagated clocks, for a database with its clock tree")
    parser.add_argument("--rc", default="flow/set_rc.tcl")
    parser.add_argument("--stages", help="stage table file in place of the built-in one")
    parser.add_argument("--report", help="report file; stage_report.rpt beside the database by default")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()

    report_path = args.report or os.path.join(os.path.dirname(os.path.abspath(args.database)), "stage_report.rpt")
    lines = []

    def out(line=""):
        print(line)
        lines.append(line)

    def finish(errors):
        for error in errors:
            out(f"  error: {error}")
        out(f"stage_report: FAIL ({len(errors)} errors)" if errors else "stage_report: PASS")
        try:
            with open(report_path, "w") as handle:
                handle.write("\n".join(lines) + "\n")
        except OSError as error:
            print(f"stage_report: FAIL (cannot write {report_path}: {error})")
            return 1
        return 1 if errors else 0

    if args.require_spef and not args.spef:
        return finish([f"no SPEF given for {args.database}, and the routed figures need one"])
    for path in (args.database, args.sdc, args.rc) + tuple(p for p in (args.spef, args.stages) if p):
        if not os.path.isfile(path):
            return finish([f"missing {path}"])
    args.database = os.path.abspath(args.database)

    try:
        stages = load_stages(args.stages) if args.stages else STAGES
    except (OSError, ValueError) as error:
        return finish([f"stage table: {error}"])

    try:
        session, measured = parse(run_timer(args, stages))
    except (RuntimeError, ValueError, subprocess.TimeoutExpired) as error:
        return finish([f"timer: {error}"])

    return finish(report(args, stages, session, measured, out))


if __name__ == "__main__":
    sys.exit(main())
