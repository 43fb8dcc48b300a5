#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.dirname(os.path.abspath(__file__))


def fail(message):
    print("proof error: %s" % message)
    sys.exit(2)


def rtl_files():
    with open(os.path.join(ROOT, "rtl", "files.f")) as f:
        return [line.strip() for line in f if line.strip() and not line.startswith("#")]


# mutated copy of one source file, from the edits of the mutant's entry
def mutate(entry, folder):
    path = os.path.join(ROOT, entry["file"])
    with open(path) as f:
        lines = f.read().split("\n")
    for edit in entry["edits"]:
        number, old, new = edit["line"], edit["from"], edit["to"]
        text = lines[number - 1]
        if text.count(old) != 1:
            fail("%s:%d does not hold '%s' exactly once: %s" % (entry["file"], number, old, text.strip()))
        lines[number - 1] = text.replace(old, new)
    mutated = os.path.join(folder, os.path.basename(path))
    with open(mutated, "w") as f:
        f.write("\n".join(lines))
    if open(mutated).read() == open(path).read():
        fail("the edits leave %s unchanged" % entry["file"])
    return mutated


def yosys(script, log):
    with open(log, "w") as out:
        status = subprocess.run(["yosys", "-m", "slang", "-q", "-s", script], stdout=out, stderr=subprocess.STDOUT)
    if status.returncode != 0:
        fail("yosys failed, see %s" % log)


# gold and gate netlists, flattened, with the SRAM macros turned into ports, then their miter
def build_miter(entry, folder, mutated):
    sources = [os.path.join(ROOT, name) for name in rtl_files()]
    gate_sources = [mutated if os.path.basename(s) == os.path.basename(mutated) else s for s in sources]
    top = entry["top"]
    lines = []
    for name, files in (("gold", sources), ("gate", gate_sources)):
        lines += [
            "design -reset",
            "read_verilog -lib %s" % os.path.join(HERE, "macros.v"),
            "read_slang --top %s --ignore-assertions --ignore-timing --compat vcs %s %s"
            % (top, os.path.join(HERE, "cells.v"), " ".join(files)),
            "hierarchy -top %s" % top,
            "proc",
            "flatten",
            "memory",
            "peepopt -formalclk",
            "autoname",
            "expose -evert t:RM_IHPSG13_*",
            "opt_clean",
            "rename %s %s" % (top, name),
            "design -stash %s" % name,
        ]
    lines += [
        "design -reset",
        "design -copy-from gold -as gold gold",
        "design -copy-from gate -as gate gate",
        "miter -equiv -flatten -make_assert gold gate miter",
        "hierarchy -top miter",
        "opt_clean",
        "write_rtlil %s" % os.path.join(folder, "miter.il"),
        "write_json %s" % os.path.join(folder, "miter.json"),
    ]
    script = os.path.join(folder, "miter.ys")
    with open(script, "w") as f:
        f.write("\n".join(lines) + "\n")
    yosys(script, os.path.join(folder, "miter.log"))


ASYNC = ("$adff", "$aldff", "$adffe", "$aldffe", "$dffsr", "$dffsre", "$adlatch")
FLOPS = ("$dff", "$adff", "$aldff", "$dffe", "$adffe", "$aldffe", "$sdff", "$sdffe", "$sdffce",
         "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$ff")


# Both copies start from one arbitrary state. Every register and latch pair reads one
# shared free value in the initial step and its own state after it, so the two copies
# stay structurally alike and signal correspondence can merge what the mutant leaves equal.
def share_initial_state(folder):
    path = os.path.join(folder, "miter.il")
    with open(path) as f:
        text = f.read()
    cells = {}
    for match in re.finditer(r"^  cell (\S+) (\S+)\n(.*?)^  end\n", text, re.M | re.S):
        kind, name, body = match.groups()
        if kind not in FLOPS:
            continue
        width = re.search(r"parameter \\WIDTH (\d+)", body)
        output = re.search(r"connect \\Q (.+)", body)
        if width and output:
            cells[name] = (int(width.group(1)), output.group(1).strip(), match.start(), match.end(), kind)
    gate_cells = {output: (name, width) for name, (width, output, _, _, _) in cells.items() if "gate." in name}
    pairs = []
    missing = []
    for name, (width, output, _, _, _) in cells.items():
        if "gold." not in name:
            continue
        twin = output.replace("gold.", "gate.")
        if twin == output or twin not in gate_cells or gate_cells[twin][1] != width:
            missing.append(output)
            continue
        pairs.append((width, name, gate_cells[twin][0]))
    # a register that the mutant leaves unused is dropped from its copy and starts on its own
    for output in missing:
        print("register %s has no twin in the mutant and starts from its own value" % output)
    if not pairs:
        fail("no register pairs in the miter")

    # each register drives a fresh wire, and its old output becomes a multiplexer
    edits = {}
    added = ["  wire $share$init", "  cell $initstate $share$initstate", "    connect \\Y $share$init", "  end"]
    for number, (width, gold, gate) in enumerate(pairs):
        added += [
            "  wire width %d $share$value%d" % (width, number),
        ]
        for side, name in (("gold", gold), ("gate", gate)):
            if cells[name][4] in ASYNC:
                edits[name] = None
                continue
            raw = "$share$%s%d" % (side, number)
            output = cells[name][1]
            edits[name] = raw
            added += [
                "  attribute \\init %d'%s" % (width, "0" * width),
                "  wire width %d %s" % (width, raw),
                "  cell $mux $share$mux%s%d" % (side, number),
                "    parameter \\WIDTH %d" % width,
                "    connect \\A %s" % raw,
                "    connect \\B $share$value%d" % number,
                "    connect \\S $share$init",
                "    connect \\Y %s" % output,
                "  end",
            ]
    pieces = []
    last = 0
    zero = []
    for name, (width, output, begin, finish, kind) in sorted(cells.items(), key=lambda item: item[1][2]):
        if name not in edits:
            continue
        body = text[begin:finish]
        if edits[name] is None:
            zero.append((width, output))
            continue
        body = re.sub(r"connect \\Q .+", lambda m: "connect \\Q %s" % edits[name], body, count=1)
        pieces += [text[last:begin], body]
        last = finish
    pieces.append(text[last:])
    text = "".join(pieces)
    for width, output in zero:
        if not re.fullmatch(r"\\\S+", output):
            fail("register output %s is not a plain wire" % output)
        declaration = re.search(r"^  wire (?:width \d+ )?(?:\S+ )*%s$" % re.escape(output), text, re.M)
        if not declaration:
            fail("no declaration of %s" % output)
        text = text[:declaration.start()] + "  attribute \\init %d'%s\n" % (width, "0" * width) + text[declaration.start():]
    # RTLIL wants every wire declared before its first use
    wires = []
    for index, line in enumerate(added):
        if line.startswith("  wire") or line.startswith("  attribute"):
            wires.append(line)
    cells = [line for line in added if line not in wires]
    start = text.index("module \\miter\n") + len("module \\miter\n")
    end = text.index("\nend\n", start)
    text = text[:start] + "\n".join(wires) + "\n" + text[start:end] + "\n" + "\n".join(cells) + text[end:]
    with open(path, "w") as f:
        f.write(text)
    return len(pairs)


# A cut makes the mutant's consumers of a signal read the original's value of it and
# asserts that the mutant's own driver agrees. Up to the first step at which they differ
# the mutant runs exactly as it would uncut, so the cut loses nothing, and the two copies
# stay alike behind it.
def cut_signals(entry, folder):
    names = entry.get("cut", [])
    if not names:
        return
    path = os.path.join(folder, "miter.il")
    with open(path) as f:
        text = f.read()
    added_wires = []
    added = []
    for number, name in enumerate(names):
        wire = "\\gate." + name
        for _ in range(10):
            alias = re.search(r"^  connect %s (\S+)$" % re.escape(wire), text, re.M)
            if not alias or not alias.group(1).startswith("\\gate."):
                break
            wire = alias.group(1)
        declared = re.search(r"^  wire (?:width (\d+) )?(?:\S+ )*%s$" % re.escape(wire), text, re.M)
        if not declared:
            fail("the mutant has no wire %s" % wire)
        width = int(declared.group(1) or 1)
        driver = "$cut$driver%d" % number
        # cell ports sit four spaces in, module-level connections two
        pattern = re.compile(r"^(    connect \\(?:Y|Q) )%s$" % re.escape(wire), re.M)
        outputs = list(pattern.finditer(text))
        if len(outputs) != 1:
            fail("no single driving cell for %s (%d found)" % (wire, len(outputs)))
        hit = outputs[0]
        text = text[:hit.start()] + hit.group(1) + driver + text[hit.end():]
        gold = wire.replace("\\gate.", "\\gold.", 1)
        added_wires += ["  wire width %d %s" % (width, driver), "  wire $cut$equal%d" % number]
        added += [
            "  connect %s %s" % (wire, gold),
            "  cell $eq $cut$compare%d" % number,
            "    parameter \\A_SIGNED 0", "    parameter \\B_SIGNED 0",
            "    parameter \\A_WIDTH %d" % width, "    parameter \\B_WIDTH %d" % width,
            "    parameter \\Y_WIDTH 1",
            "    connect \\A %s" % gold, "    connect \\B %s" % driver,
            "    connect \\Y $cut$equal%d" % number,
            "  end",
            "  cell $assert $cut$assert%d" % number,
            "    connect \\A $cut$equal%d" % number,
            "    connect \\EN 1'1",
            "  end",
        ]
        print("%s: cut at %s, %d bits" % (entry["name"], wire.replace("\\gate.", ""), width))
    start = text.index("module \\miter\n") + len("module \\miter\n")
    end = text.index("\nend\n", start)
    text = text[:start] + "\n".join(added_wires) + "\n" + text[start:end] + "\n" + "\n".join(added) + text[end:]
    with open(path, "w") as f:
        f.write(text)


# The harness drives the clock, holds the reset over the first edge and applies the
# mutant's environment rules, then asserts that no output of the two copies differs.
def write_harness(entry, folder):
    with open(os.path.join(folder, "miter.json")) as f:
        ports = json.load(f)["modules"]["miter"]["ports"]
    inputs = []
    for name, port in ports.items():
        if port["direction"] == "input":
            inputs.append((name, len(port["bits"])))
    names = [name for name, _ in inputs]
    for needed in ("in_clk", "in_rst_n", "in_scan_en"):
        if needed not in names:
            fail("the miter has no input %s" % needed)

    lines = ["module harness ("]
    free = [(name, width) for name, width in inputs if name not in ("in_clk", "in_rst_n", "in_scan_en")]
    declarations = ["  input wire [%d:0] free_rst_n" % 0]
    declarations += ["  input wire [%d:0] free_%s" % (width - 1, re.sub(r"\W", "_", name)) for name, width in free]
    lines.append(",\n".join(declarations))
    lines += [");", ""]
    lines += [
        "  reg clk = 1'b0;",
        "  reg [9:0] steps = 10'd0;",
        "  reg [9:0] since_reset = 10'd0;",
        "",
        "  always @($global_clock) begin",
        "    clk <= !clk;",
        "    if (steps != 10'h3ff) steps <= steps + 10'd1;",
        "  end",
        "",
        "  wire rst_n = steps < 10'd3 ? 1'b0 : free_rst_n;",
        "",
        "  // rising edges of clk since the reset was last released",
        "  always @($global_clock) begin",
        "    if (!rst_n) since_reset <= 10'd0;",
        "    else if (!clk && since_reset != 10'h3ff) since_reset <= since_reset + 10'd1;",
        "  end",
        "",
    ]
    connections = [".in_clk(clk)", ".in_rst_n(rst_n)", ".in_scan_en(1'b0)"]
    for name, width in free:
        port = name if re.fullmatch(r"\w+", name) else "\\%s " % name
        connections.append(".%s(free_%s)" % (port, re.sub(r"\W", "_", name)))
    connections.append(".trigger(trigger)")
    lines += ["  wire trigger;", "", "  miter u_miter (", "    " + ",\n    ".join(connections), "  );", ""]
    for rule in entry.get("assume", []):
        lines.append("  always @* assume (%s);" % rule)
    for rule in entry.get("assume_const", []):
        lines.append("  always @($global_clock) if (steps != 10'd0) assume ($stable(%s));" % rule)
    lines += ["", "  always @* assert (!trigger);", "", "endmodule", ""]
    with open(os.path.join(folder, "harness.sv"), "w") as f:
        f.write("\n".join(lines))


# AIGER model of the harness: the clocks become a sampled signal of the global clock
# and the free initial values become inputs
def write_aiger(folder):
    lines = [
        "read_rtlil %s" % os.path.join(folder, "miter.il"),
        "read_verilog -formal %s" % os.path.join(folder, "harness.sv"),
        "prep -top harness",
        "memory_nordff",
        "clk2fflogic",
        "flatten",
        "setundef -undriven -expose",
        "opt -full",
        "techmap",
        "opt -fast",
        "memory_map",
        "simplemap",
        "dffunmap",
        "aigmap",
        "opt_clean",
        "stat",
        "write_aiger -zinit %s" % os.path.join(folder, "model.aig"),
    ]
    script = os.path.join(folder, "model.ys")
    with open(script, "w") as f:
        f.write("\n".join(lines) + "\n")
    yosys(script, os.path.join(folder, "model.log"))


# Signal correspondence first, which merges the registers that the mutant leaves
# equal, then pdr for every depth or bmc3 to a bound.
def run_abc(folder, engine, depth, timeout):
    commands = ["read_aiger %s" % os.path.join(folder, "model.aig"), "fold", "orpos", "strash", "print_stats",
                "scorr", "print_stats"]
    if engine == "pdr":
        commands.append("pdr -T %d" % timeout)
    else:
        commands.append("bmc3 -F %d -T %d" % (depth, timeout))
    log = os.path.join(folder, "%s.log" % engine)
    with open(log, "w") as out:
        status = subprocess.run(["yosys-abc", "-c", "; ".join(commands)], stdout=out, stderr=subprocess.STDOUT,
                                timeout=timeout + 600)
    text = open(log).read()
    if status.returncode != 0:
        return "ERROR", -1
    if re.search(r"was asserted in frame \d+|Property FAILED|Output \d+ .* asserted", text):
        return "FAIL", -1
    if engine == "pdr" and re.search(r"Property proved", text):
        return "PASS", -1
    if engine == "pdr" and re.search(r"lat =\s+0 ", text):
        reduced = os.path.join(folder, "reduced.aig")
        subprocess.run(["yosys-abc", "-c", "; ".join(commands[:-1] + ["write_aiger %s" % reduced])],
                       stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL, timeout=timeout)
        check = subprocess.run(["yosys-abc", "-c", "read_aiger %s; dsat" % reduced], capture_output=True, text=True,
                               timeout=timeout)
        with open(log, "a") as out:
            out.write(check.stdout)
        if re.search(r"^UNSATISFIABLE", check.stdout, re.M):
            return "PASS", -1
        if re.search(r"^SATISFIABLE", check.stdout, re.M):
            return "FAIL", -1
    reached = -1
    for match in re.finditer(r"^\s*(\d+) [+:] ", text, re.M):
        reached = max(reached, int(match.group(1)))
    bound = re.search(r"No output asserted in (\d+) frames", text)
    if engine == "bmc" and bound and int(bound.group(1)) >= depth:
        return "PASS", int(bound.group(1))
    if bound:
        reached = max(reached, int(bound.group(1)))
    return "UNKNOWN", reached


def main():
    parser = argparse.ArgumentParser(description="prove a mutant equal to the design")
    parser.add_argument("table", help="mutant table (TOML)")
    parser.add_argument("name", help="entry of the table")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "proofs"))
    args = parser.parse_args()

    with open(args.table, "rb") as f:
        table = tomllib.load(f)
    entries = {entry["name"]: entry for entry in table.get("mutant", [])}
    if args.name not in entries:
        fail("no entry %s in %s" % (args.name, args.table))
    entry = entries[args.name]
    folder = os.path.join(args.out, entry["name"])
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)

    mutated = mutate(entry, folder)
    build_miter(entry, folder, mutated)
    pairs = share_initial_state(folder)
    cut_signals(entry, folder)
    write_harness(entry, folder)
    print("%s: %s, %d register pairs sharing one arbitrary start" % (entry["name"], entry["change"], pairs))

    # an unbounded proof first, then the bounded one if it is not decided
    write_aiger(folder)
    timeout = entry.get("timeout", 1200)
    for engine, depth in entry["engines"]:
        verdict, reached = run_abc(folder, engine, depth, timeout)
        if engine == "pdr":
            scope = "abc scorr and pdr, every depth"
        else:
            scope = "abc scorr and bmc3, %d steps (%d cycles) from reset" % (depth, depth // 2)
        print("%s: %s: %s" % (entry["name"], scope, verdict))
        if verdict == "FAIL":
            print("%s: FAIL, counterexample found (%s)" % (entry["name"], os.path.join(folder, "%s.log" % engine)))
            return 1
        if verdict == "PASS":
            print("%s: PROVED (%s)" % (entry["name"], scope))
            return 0
        if engine == "bmc" and reached >= 0:
            print("%s: bounded check reached step %d (%d cycles)" % (entry["name"], reached, reached // 2))
    print("%s: UNPROVEN" % entry["name"])
    return 1


if __name__ == "__main__":
    sys.exit(main())
