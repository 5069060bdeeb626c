"""Kit views and openroad sessions shared by the project's own checks."""

import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
MACROS = ["fakeregfile_64x64", "fakeregfile_128x64", "fakeram_256x128", "fakeram7_256x32"]
CELL_GROUPS = ["INVBUF", "SIMPLE", "AO", "OA", "SEQ"]
FLAVOURS = ["LVT", "RVT", "SLVT"]
THREADS = 4


class CannotRun(Exception):
    """A check that can't run fails, and says why."""


def liberty(corner):
    """The cell and macro Liberty files of one corner (SS, TT or FF), read in place."""
    found = []
    for flavour in FLAVOURS:
        for group in CELL_GROUPS:
            # the 250407 file repeats the SIMPLE RVT FF cells with other arcs
            files = [path for path in sorted((PLATFORM / "lib" / "NLDM").glob(f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_*"))
                     if "250407" not in path.name]
            if len(files) != 1:
                raise CannotRun(f"expected one {group} {flavour} {corner} Liberty file in {PLATFORM}, found {len(files)}")
            found += files
    for macro in MACROS:
        path = PLATFORM / "lib" / "NLDM" / f"{macro}.lib"
        if not path.is_file():
            raise CannotRun(f"no Liberty view {path}")
        found.append(path)
    return found


def tcl_list(items):
    return " ".join("{" + str(item) + "}" for item in items)


# the kit repeats a few arcs and the macros' single view is read for every corner
QUIET = """
foreach message {1111 1140 1212} { suppress_message STA $message }
"""


def parasitics(spef=None):
    """Tcl that annotates the database: a given SPEF, extraction of a routed one, or placement estimates."""
    if spef:
        if not Path(spef).is_file():
            raise CannotRun(f"no SPEF {spef}")
        return f'read_spef {{{spef}}}\nputs "PARASITICS\\tspef {spef}"\n'
    rules = PLATFORM / "rcx_patterns.rules"
    return f"""
set routed 0
foreach net [[ord::get_db_block] getNets] {{
  if {{[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"}} {{ set routed 1; break }}
}}
if {{$routed}} {{
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file {{{rules}}}
  # the extraction reaches the timer only through a SPEF: without the round trip every wire reads 0 fF
  close [file tempfile spef_file /tmp/extracted.spef]
  write_spef $spef_file
  read_spef $spef_file
  file delete $spef_file
  puts "PARASITICS\\textracted"
}} else {{
  source {{{PLATFORM / 'setRC.tcl'}}}
  estimate_parasitics -placement
  puts "PARASITICS\\testimated from placement"
}}
"""


def run(script, folder, name, timeout=3600):
    """Runs Tcl in openroad and returns its output lines. A crash, an error or a missing end marker raises CannotRun."""
    if not shutil.which("openroad"):
        raise CannotRun("openroad is not on the path")
    folder = Path(folder).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    path = folder / f"{name}.tcl"
    log = folder / f"{name}.log"
    path.write_text(QUIET + script + '\nputs "SESSION_END"\n')
    try:
        done = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", str(THREADS), "-exit", str(path)],
                              cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"openroad timed out after {timeout} s on {path}")
    log.write_text(done.stdout + done.stderr)
    lines = done.stdout.splitlines()
    if done.returncode != 0 or "SESSION_END" not in lines:
        errors = [line for line in (done.stdout + done.stderr).splitlines() if re.search(r"\bError\b|\bERROR\b", line)]
        raise CannotRun(f"openroad failed on {path} (exit {done.returncode}): {' | '.join(errors[-3:]) or 'see ' + str(log)}")
    return lines


def rows(lines, tag):
    return [line.split("\t")[1:] for line in lines if line.startswith(tag + "\t")]


def plain(name):
    """An instance or net name without the escapes that odb keeps."""
    return name.replace("\\", "")


def finish(failures, what):
    """Prints the verdict line and returns the exit status."""
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        print(f"{what}: FAIL ({len(failures)})")
        return 1
    print(f"{what}: PASS")
    return 0


def main(body, what):
    """Runs a check's body, so that a check that can't run fails with its reason."""
    try:
        sys.exit(body())
    except CannotRun as error:
        print(f"FAIL cannot run: {error}")
        print(f"{what}: FAIL (cannot run)")
        sys.exit(2)


INSTANCES = """
read_db {@ODB@}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
puts "AREA\tcore\t[expr {[$core dx] / double($dbu)}]\t[expr {[$core dy] / double($dbu)}]"
puts "AREA\tdie\t[expr {[$die dx] / double($dbu)}]\t[expr {[$die dy] / double($dbu)}]"
set routed 0
set signal 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  incr signal
  if {[$net getWire] ne "NULL"} { incr routed }
}
puts "NETS\t$signal\t$routed"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  puts "INSTANCE\t[$inst getName]\t[$master getName]\t[$master getType]\t$area\t[$inst getPlacementStatus]"
}
"""


def instances(odb, folder, name):
    """Areas of the core and die, signal nets routed, and each instance as (name, master, type, area, status)."""
    if not Path(odb).is_file():
        raise CannotRun(f"no database {odb}")
    lines = run(INSTANCES.replace("@ODB@", str(Path(odb).resolve())), folder, name)
    areas = {kind: (float(width), float(height)) for kind, width, height in rows(lines, "AREA")}
    nets = [tuple(map(int, row)) for row in rows(lines, "NETS")]
    found = [(plain(instance), master, kind, float(area), status) for instance, master, kind, area, status in rows(lines, "INSTANCE")]
    if set(areas) != {"core", "die"} or len(nets) != 1 or not found:
        raise CannotRun(f"the database dump of {odb} is incomplete")
    return areas, nets[0], found


def role(master, kind):
    """macro, tap, fill or cell, by the LEF class of a master."""
    if kind == "BLOCK" or kind.startswith("BLOCK"):
        return "macro"
    if kind in ("CORE_WELLTAP", "ENDCAP") or kind.startswith("ENDCAP"):
        return "tap"
    if kind in ("CORE_SPACER", "CORE_ANTENNACELL") or re.match(r"(FILLER|DECAP)", master):
        return "fill"
    return "cell"
