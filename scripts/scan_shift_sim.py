#!/usr/bin/env python3
"""Shifts a random pattern through every scan chain of the final netlist in Icarus and compares each scan output."""

import argparse
import json
import random
import re
from pathlib import Path

import netlist_sim
import openroad_session as session

EXTRA_CYCLES = 64
DOMAIN_PORTS = {"clk_core": "CLK_CORE", "clk_net": "CLK_NET", "pclk": "PCLK"}

# the tree of each scan flop: back along its clock net through buffers, inverters and clock gates to the mux
TREES = """
read_db {@ODB@}
proc driver_of {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return ""
}
proc port_of {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set port [lindex [$net getBTerms] 0]
    if {$port ne ""} { return [$port getName] }
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return "mux input [$net getName]"
}
proc tree_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} { return "undriven:[$net getName]" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match AO22* $master]} { return [port_of [[$inst findITerm A1] getNet]] }
    switch -glob $master {
      ICG* { set pin CLK }
      BUF* - INV* - CKINV* - HB* { set pin A }
      default { return "cell:$master:[$inst getName]" }
    }
    set net [[$inst findITerm $pin] getNet]
  }
  return "too deep"
}
# what feeds a scan input: the flop before it, seen through hold buffers, or a scan port, seen through its gate
proc scan_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set port [lindex [$net getBTerms] 0]
    if {$port ne ""} { return [$port getName] }
    set driver [driver_of $net]
    if {$driver eq ""} { return "undriven" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { return [$inst getName] }
    if {[string match BUF* $master] || [string match HB* $master]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    # the gate's port input, seen through the port buffer
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set input [$iterm getNet]
      for {set level 0} {$level < 4} {incr level} {
        foreach port [$input getBTerms] {
          if {[string match scan_in* [$port getName]]} { return [$port getName] }
        }
        set buffer [driver_of $input]
        if {$buffer eq "" || ![string match BUF* [[[$buffer getInst] getMaster] getName]]} break
        set input [[[$buffer getInst] findITerm A] getNet]
      }
    }
    return "cell:$master:[$inst getName]"
  }
  return "too deep"
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set si [[$inst findITerm SI] getNet]
  set source [expr {$si eq "NULL" ? "unconnected" : [scan_source $si]}]
  puts "FLOP\\t[$inst getName]\\t[tree_of [[$inst findITerm CLK] getNet]]\\t$source"
}
"""


def bit_of(port):
    bit = re.fullmatch(r"scan_(?:in|out)\[(\d+)\]", port)
    if not bit:
        raise session.CannotRun(f"{port} is no bit of scan_in or scan_out")
    return int(bit[1])


def read_chains(path):
    if not Path(path).is_file():
        raise session.CannotRun(f"no chain map {path}")
    try:
        table = json.loads(Path(path).read_text())
        chains = table["chains"]
        inverting = bool(table["inverting"])
        for chain in chains:
            chain["flops"] = [session.plain(name) for name in chain["flops"]]
            bit_of(chain["scan_in"])
            bit_of(chain["scan_out"])
            if chain["length"] != len(chain["flops"]) or not chain["flops"]:
                raise session.CannotRun(f"chain {chain['chain']}: length {chain['length']} with {len(chain['flops'])} flops")
    except (KeyError, TypeError, ValueError) as error:
        raise session.CannotRun(f"{path} is not a chain map: {error}")
    return chains, inverting


def structure(chains, trees, sources):
    failures = []
    listed = [flop for chain in chains for flop in chain["flops"]]
    if len(set(listed)) != len(listed):
        failures.append("a flop stands in two chains")
    unchained = sorted(set(trees) - set(listed))
    if unchained:
        failures.append(f"{len(unchained)} scan flops are in no chain, such as {', '.join(unchained[:3])}")
    for chain in chains:
        missing = [flop for flop in chain["flops"] if flop not in trees]
        if missing:
            failures.append(f"chain {chain['chain']}: {len(missing)} flops are no SDFH of the database, such as {missing[0]}")
        previous = [chain["scan_in"]] + chain["flops"][:-1]
        broken = [(flop, sources.get(flop), wanted) for flop, wanted in zip(chain["flops"], previous) if sources.get(flop) != wanted]
        if broken:
            flop, found, wanted = broken[0]
            failures.append(f"chain {chain['chain']}: {len(broken)} scan inputs out of order; {flop} takes {found}, not {wanted}")
        roots = {DOMAIN_PORTS.get(trees[flop], trees[flop]) for flop in chain["flops"] if flop in trees}
        if roots != {chain["domain"]}:
            failures.append(f"chain {chain['chain']} ({chain['domain']}) has flops on the trees {', '.join(sorted(roots))}")
    return failures


def bench_text(top, ports, chains, patterns, cycles):
    declarations, connections, settings, signals = [], [], [], {}
    for port, (direction, width) in ports.items():
        text, signal, bit = netlist_sim.connection(port)
        connections.append(text)
        size = bit + 1 if bit is not None else width
        signals[signal] = (direction, max(size, signals.get(signal, (direction, 0))[1]))
    for signal, (direction, width) in signals.items():
        kind = "reg" if direction == "input" else "wire"
        declarations.append(f"  {kind} {'[' + str(width - 1) + ':0] ' if width > 1 else ''}{signal};")
        if direction == "input" and signal not in ("scan_clk", "scan_in"):
            value = 1 if signal in ("test_mode", "scan_en", "rst_core_n", "rst_net_n", "presetn") else 0
            settings.append(f"    {signal} = {value};")
    drive = []
    for chain in chains:
        bits = "".join(str(bit) for bit in reversed(patterns[chain["chain"]]))
        drive.append(f"  localparam [{cycles - 1}:0] PATTERN_{chain['chain']} = {cycles}'b{bits};")
    steps = "\n".join(f"      {chain['scan_in']} = PATTERN_{chain['chain']}[cycle];" for chain in chains)
    return f"""`timescale 1ns/1ps
module scan_shift_bench;
{chr(10).join(declarations)}
{chr(10).join(drive)}
  integer cycle;

  {top} dut (
    {(',' + chr(10) + '    ').join(connections)}
  );

  initial begin
{chr(10).join(settings)}
    scan_clk = 0;
    scan_in = 0;
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      #2;
{steps}
      #3 scan_clk = 1;
      #4 $display("SHIFT %0d %b", cycle, scan_out);
      #1 scan_clk = 0;
    end
    $display("SIM_END");
    $finish;
  end
endmodule
"""


def report(args):
    chains, inverting = read_chains(args.chains)
    lines = session.run(TREES.replace("@ODB@", str(Path(args.odb).resolve())), args.out, "scan_trees")
    trees = {session.plain(name): tree for name, tree, _ in session.rows(lines, "FLOP")}
    sources = {session.plain(name): session.plain(source) for name, _, source in session.rows(lines, "FLOP")}
    if not trees:
        raise session.CannotRun(f"{args.odb} holds no scan flop")
    failures = structure(chains, trees, sources)

    netlist = netlist_sim.final_netlist(args.odb, args.out)
    ports = netlist_sim.top_ports(netlist, args.top)
    cycles = max(chain["length"] for chain in chains) + EXTRA_CYCLES
    chooser = random.Random(args.seed)
    patterns = {chain["chain"]: [chooser.randint(0, 1) for _ in range(cycles)] for chain in chains}
    bench = Path(args.out).resolve() / "scan_shift_bench.sv"
    bench.write_text(bench_text(args.top, ports, chains, patterns, cycles))
    output = netlist_sim.simulate(bench, netlist, args.out)

    samples = {}
    for line in output:
        if line.startswith("SHIFT "):
            _, cycle, bits = line.split()
            samples[int(cycle)] = bits[::-1]
    if len(samples) != cycles:
        raise session.CannotRun(f"the simulation printed {len(samples)} of {cycles} cycles")
    print(f"{'chain':>5} {'domain':9} {'flops':>6} {'compared':>9} {'mismatches':>10}")
    for chain in chains:
        index, length = chain["chain"], chain["length"]
        parity = length % 2 if inverting else 0
        wrong, first = 0, None
        for cycle in range(length - 1, cycles):
            expected = str(patterns[index][cycle - length + 1] ^ parity)
            if samples[cycle][bit_of(chain["scan_out"])] != expected:
                wrong += 1
                first = cycle if first is None else first
        print(f"{index:5d} {chain['domain']:9} {length:6d} {cycles - length + 1:9d} {wrong:10d}")
        if wrong:
            failures.append(f"chain {index}: {wrong} mismatches at {chain['scan_out']}, first in cycle {first}")
    return session.finish(failures, "scan_shift_sim")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", default="build/flow/7_final.odb")
    parser.add_argument("--chains", default="build/flow/scan_chains_cts.json")
    parser.add_argument("--top", default="rosario_ami")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default="build/signoff_work/scan_shift_sim")
    args = parser.parse_args()
    session.main(lambda: report(args), "scan_shift_sim")


if __name__ == "__main__":
    main()
