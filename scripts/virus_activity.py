import argparse
import os
import re
import shutil
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_idle_power as idle  # noqa: E402

LABEL = "VIRUS ACTIVITY"


def fail(message):
    print(f"{LABEL} FAIL: {message}")
    sys.exit(1)


# check_idle_power stops through its own fail(), which prints its own labels.
idle.LABEL = LABEL
idle.sram_verdict = True


# SAIF FROM THE ANNOTATED PINS
# OpenSTA reads the VCD and the SAIF is written from the activity it annotates
# on each pin, so the SAIF holds what the power analysis uses. Reading it back
# in the same session must annotate the same pins and give the same power.
# Names with brackets, dots and dollars are written as they are,
# because OpenSTA matches instance names without removing escapes.
SAIF = r"""foreach lib $::env(POWER_LIBS) { read_liberty $lib }
read_db $::env(POWER_ODB)
read_sdc $::env(POWER_SDC)
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
puts "ACTIVITY vcd"
report_activity_annotation
report_power -digits 6

set duration $::env(POWER_DURATION_PS)
proc saif_name {name} {
  if {[regexp {^[A-Za-z_][A-Za-z0-9_$\[\].]*$} $name]} {
    return $name
  }
  return [regsub -all {([^A-Za-z0-9_])} $name {\\\1}]
}
proc saif_entry {name high toggles} {
  return "([saif_name $name] (T0 [expr {$::duration - $high}]) (T1 $high) (TX 0) (TC $toggles) (IG 0))"
}
proc counts {activity} {
  lassign $activity density duty
  return [list [expr {round($duty * $::duration)}] [expr {round($density * $::duration * 1e-12)}]]
}

set out [open $::env(POWER_SAIF) w]
puts $out "(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DESIGN \"acl_slice\")"
puts $out "(PROGRAM_NAME \"scripts/virus_activity.py\")\n(DIVIDER / )\n(TIMESCALE 1 ps)\n(DURATION $duration)"
set depth 0
foreach scope [split $::env(POWER_SCOPE) /] {
  puts $out "[string repeat { } $depth](INSTANCE $scope"
  incr depth
}
set origins [dict create]
set expected [dict create]
puts $out " (NET"
foreach port [get_ports *] {
  if {[get_name $port] in {VDD VSS}} {
    continue
  }
  set activity [get_property $port activity]
  dict incr origins [lindex $activity 2]
  puts $out "  [saif_entry [get_name $port] {*}[counts $activity]]"
}
puts $out " )"
foreach inst [get_cells *] {
  if {[get_property $inst is_hierarchical] || [llength [get_lib_cells -quiet -of_objects $inst]] == 0} {
    continue
  }
  set entries {}
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[get_property $pin direction] in {power ground}} {
      continue
    }
    set activity [get_property $pin activity]
    set written [counts $activity]
    dict incr origins [lindex $activity 2]
    dict set expected $pin $written
    lappend entries "  [saif_entry [get_property $pin lib_pin_name] {*}$written]"
  }
  if {[llength $entries]} {
    puts $out " (INSTANCE [saif_name [get_name $inst]]\n (NET\n[join $entries \n]\n ))"
  }
}
puts $out "[string repeat ")" $depth]\n)"
close $out
dict for {origin count} $origins {
  puts "ORIGIN $origin $count"
}

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
puts "ACTIVITY saif"
report_activity_annotation
report_power -digits 6

# Every pin read back from the SAIF must hold what was written for it.
set compared 0
set differ 0
dict for {pin written} $expected {
  set read [counts [get_property $pin activity]]
  incr compared
  if {abs([lindex $read 0] - [lindex $written 0]) > 0.001 * $::duration
      || abs([lindex $read 1] - [lindex $written 1]) > 0.001 * max([lindex $written 1], 1000)} {
    incr differ
    if {$differ <= 5} {
      puts "DIFFER [get_full_name $pin] written $written read $read"
    }
  }
}
puts "ROUND TRIP $compared $differ"
"""


def annotate(folder, odb, sdc, libraries, vcd, saif, duration_ps, threads):
    script = os.path.join(folder, "saif.tcl")
    with open(script, "w") as handle:
        handle.write(SAIF)
    env = dict(os.environ, POWER_LIBS=" ".join(libraries), POWER_ODB=odb, POWER_SDC=sdc, POWER_SCOPE=idle.SCOPE,
               POWER_SAIF=saif, POWER_VCD=vcd, POWER_DURATION_PS=str(duration_ps))
    log = os.path.join(folder, "saif.log")
    text = idle.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(threads), script],
                    log, idle.POWER_SECONDS, env)
    parts = re.split(r"^ACTIVITY (saif|vcd)$", text, flags=re.M)
    figures = {}
    for kind, body in zip(parts[1::2], parts[2::2]):
        counts = {name: int(number) for name, number in re.findall(r"^(\w+)\s+(\d+)$", body, re.M)}
        total = re.search(r"^Total\s+\S+\s+\S+\s+\S+\s+(\S+)", body, re.M)
        if kind not in counts or "unannotated" not in counts or total is None:
            fail(f"no annotation count or total power for the {kind} in {log}")
        try:
            figures[kind] = (counts[kind], counts["unannotated"], float(total.group(1)))
        except ValueError:
            fail(f"unparsed total power for the {kind} in {log}")
    if set(figures) != {"saif", "vcd"}:
        fail(f"{log} does not report both the VCD and the SAIF")
    origins = {name: int(count) for name, count in re.findall(r"^ORIGIN (\S+) (\d+)$", text, re.M)}
    if not origins:
        fail(f"no pin written to {saif}, see {log}")
    trip = re.search(r"^ROUND TRIP (\d+) (\d+)$", text, re.M)
    if trip is None:
        fail(f"no round trip of the SAIF in {log}")
    if int(trip.group(2)) > 0:
        fail(f"{trip.group(2)} of {trip.group(1)} pins read back from {saif} differ from what was written, see {log}")
    return figures, origins, log


def main():
    parser = argparse.ArgumentParser(description="switching activity of the virus run on the final netlist")
    parser.add_argument("--odb", default="build/flow/results/asap7/acl_slice/engines7/6_final.odb")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--out", default="build/handoff/virus")
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()
    started = time.time()

    for tool in ("verilator", "yosys", "openroad"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    for path in (arguments.odb, arguments.sdc, idle.WRAPPER, *idle.BENCH):
        idle.require_file(path)
    shutil.rmtree(arguments.out, ignore_errors=True)
    os.makedirs(arguments.out)
    work = os.path.join(arguments.out, "work")
    os.makedirs(work)

    # SIMULATION
    netlist = idle.netlist_from_db(work, arguments.odb)
    libraries = idle.liberty_files(os.path.join(work, "lib"))
    models = idle.cell_models(os.path.join(work, "models"), libraries)
    binary = idle.build(work, netlist, models, arguments.threads)
    vcd, start, end = idle.simulate(binary, work, "virus", "virus")
    final_vcd = os.path.join(arguments.out, "virus.vcd")
    os.replace(vcd, final_vcd)
    shutil.copyfile(netlist, os.path.join(arguments.out, "acl_slice.v"))

    # SAIF
    saif = os.path.join(arguments.out, "virus.saif")
    duration_ps = round(1000.0 * (end - start))
    figures, origins, log = annotate(work, arguments.odb, arguments.sdc, libraries, final_vcd, saif, duration_ps,
                                     arguments.threads)
    vcd_pins, vcd_left, vcd_watts = figures["vcd"]
    saif_pins, saif_left, saif_watts = figures["saif"]
    if vcd_left > 0.05 * (vcd_pins + vcd_left):
        fail(f"the VCD leaves {vcd_left} of {vcd_pins + vcd_left} pins unannotated, see {log}")
    without = {origin: count for origin, count in origins.items() if origin not in ("vcd", "clock")}
    if without:
        fail(f"{sum(without.values())} pins have no activity from the VCD ("
             + ", ".join(f"{count} {origin}" for origin, count in sorted(without.items())) + f"), see {log}")

    print(f"window {start:.1f} to {end:.1f} ns of the run +test=virus, core_clk at 1.0 ns")
    print(f"vcd  {final_vcd} ({os.path.getsize(final_vcd) >> 20} MB), scope {idle.SCOPE}")
    print(f"saif {saif} ({os.path.getsize(saif) >> 20} MB, {sum(origins.values())} pins and ports: "
          + ", ".join(f"{count} from {origin}" for origin, count in sorted(origins.items())) + f"), scope {idle.SCOPE}")
    print(f"netlist {os.path.join(arguments.out, 'acl_slice.v')} (written from {arguments.odb})")
    print(f"power without parasitics at TT: {vcd_watts * 1e3:.3f} mW from the VCD, {saif_watts * 1e3:.3f} mW from "
          f"the SAIF read back")
    print(f"{LABEL} PASS: virus window {start:.1f} to {end:.1f} ns, {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
