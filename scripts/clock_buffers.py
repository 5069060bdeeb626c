#!/usr/bin/env python3
"""Clock tree cells of a database by clock and by role: each cell reached from a clock port through
buffers, inverters, clock gates and the clock muxes, counted by the name that the tree stages give it.

The trace is structural (odb only): it starts at the nets of clk_core, clk_net and pclk, follows every
output of a cell that is not a register or a macro, and stops at register and macro pins. A cell that
no role below names is counted as other, and each other master is listed, so a rename in the tree
stages shows here and is never counted as a role.
"""

import argparse
import re
from collections import Counter, defaultdict

import openroad_session as session

PORTS = {"clk_core": "CLK_CORE", "clk_net": "CLK_NET", "pclk": "PCLK"}

# role by instance name, first match wins (flow/cts.tcl, flow/clock_skew.tcl, flow/cts_repair.tcl, the ECO, the trim)
ROLES = [
    ("mux", r"^u_clock_mux_\w+\.u_and_or$"),
    ("padding", r"^skew_buffer_"),
    ("SRAM", r"^sram_(branch|clock)_\d+_buffer$"),
    ("SRAM delay", r"^sram_delay_\d+_\d+$"),
    ("root", r"_root_buffer$"),
    ("trunk", r"^clock_core_trunk_"),
    ("repeater", r"_repeater_\d+_buffer$"),
    ("tap", r"_tap_\d+_buffer$"),
    ("branch", r"_branch_\d+_\d+_buffer$"),
    ("group", r"_group_\d+_\d+_\d+_buffer$"),
    ("ungated group", r"_free_\d+_buffer$"),
    ("leaf", r"_leaf_\d+_buffer$"),
    ("gate copy", r"_copy_\d+$"),
]

SCRIPT = """
read_db {odb}
set block [ord::get_db_block]
foreach port {{{ports}}} {{
  set bterm [$block findBTerm $port]
  if {{$bterm eq "NULL" || [$bterm getNet] eq "NULL"}} {{
    puts "MISSING\\t$port"
    continue
  }}
  set seen [dict create]
  set nets [list [$bterm getNet]]
  while {{[llength $nets]}} {{
    set next {{}}
    foreach net $nets {{
      foreach iterm [$net getITerms] {{
        if {{![$iterm isInputSignal]}} continue
        set inst [$iterm getInst]
        if {{[dict exists $seen [$inst getName]]}} continue
        set master [$inst getMaster]
        set name [$master getName]
        if {{[$master isBlock] || [$master isSequential] && ![string match ICG* $name]}} continue
        dict set seen [$inst getName] 1
        puts "CELL\\t$port\\t[$inst getName]\\t$name"
        foreach out [$inst getITerms] {{
          if {{[$out isOutputSignal] && [$out getNet] ne "NULL"}} {{ lappend next [$out getNet] }}
        }}
      }}
    }}
    set nets $next
  }}
}}
"""


def role(name, master):
    for what, pattern in ROLES:
        if re.search(pattern, name):
            return what
    if master.startswith("ICG"):
        return "gate"
    return "other"


def report(args):
    from pathlib import Path
    if not Path(args.odb).is_file():
        raise session.CannotRun(f"no database {args.odb}")
    lines = session.run(SCRIPT.format(odb=Path(args.odb).resolve(), ports=" ".join(PORTS)), args.out, "clock_buffers")
    missing = [row[0] for row in session.rows(lines, "MISSING")]
    cells = session.rows(lines, "CELL")
    if missing or not cells:
        raise session.CannotRun(f"no clock net at {', '.join(missing) or 'any clock port'}")
    counts = defaultdict(Counter)
    others = defaultdict(Counter)
    owner = {}
    for port, name, master in cells:
        name = session.plain(name)
        if name in owner:
            # a cell on two trees (the scan clock mux is not traced, so none is expected) counts once
            continue
        owner[name] = port
        what = role(name, master)
        counts[PORTS[port]][what] += 1
        if what == "other":
            others[PORTS[port]][master] += 1
    order = [what for what, _ in ROLES] + ["gate", "other"]
    for clock in PORTS.values():
        found = counts[clock]
        gates = found["gate"] + found["gate copy"]
        buffers = sum(count for what, count in found.items() if what not in ("gate", "gate copy", "mux"))
        parts = ", ".join(f"{what} {found[what]}" for what in order if found[what])
        print(f"{clock:9} {buffers:5d} buffers and other cells, {gates:4d} clock gates, {found['mux']} mux: {parts}")
        for master, count in sorted(others[clock].items()):
            print(f"{clock:9}   other: {count} {master}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", default="build/clock_buffers")
    args = parser.parse_args()
    session.main(lambda: report(args), "clock_buffers")


if __name__ == "__main__":
    main()
