#!/usr/bin/env python3
# Exact comparison of registers' input cones in two gate netlists, with registers cut by name
# usage: scripts/cone_compare.py GOLDEN.v CANDIDATE.v REGISTER... (RTL names, such as u_ring.control[14])
#
# Each cone runs from a register's D pin back to registers, ports and macro pins. Both cones become
# Verilog modules with one input per leaf, and Yosys's SAT solver proves them equal or prints the
# leaves of a difference. A register is read as its stored value, so a QN output is an inverter on it.
# Exit 0 when every cone is equal, 1 when one differs, 2 when a cone can't be built or solved.

import os
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_patch

if len(sys.argv) < 4:
    sys.exit("usage: cone_compare.py GOLDEN.v CANDIDATE.v REGISTER...")


def fault(message):
    print(f"cone_compare: {message}", file=sys.stderr)
    sys.exit(2)


def register_name(instance):
    return re.sub(r"\$.*$", "", instance)


def identifier(text):
    return "n_" + re.sub(r"\W", "_", text)


def verilog_function(text, pins):
    expression, _ = eco_patch.parse_function(text)
    expression = expression.replace("M ^ ", "~")
    expression = re.sub(r"\bM\b", "1'b1", expression)
    return re.sub(r"\bp_(\w+)", lambda match: pins[match.group(1)], expression)


def cone(netlist, register):
    start = None
    for name, instance in netlist.instances.items():
        cell = netlist.cells.get(instance.master)
        if cell and cell.kind == "register" and register_name(name) == register:
            start = instance
            break
    if start is None or "D" not in start.pins:
        fault(f"no register {register} with a D pin")
    top = start.pins["D"]
    lines, leaves, seen, stack = [], {}, set(), [top]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None:
            fault(f"{register}: net {net} has no driver")
        source, pin = driver

        # ports and constants
        if source == "$port":
            leaves["port " + pin] = (net, False)
            continue
        if source == "$const":
            lines.append(f"  assign {identifier(net)} = 1'b{1 if net.endswith('1') else 0};")
            continue

        instance = netlist.instances[source]
        cell = netlist.cells[instance.master]
        if cell.kind in ("logic", "tie"):
            pins = {re.sub(r"\W", "_", p): identifier(instance.pins[p]) for p in cell.inputs if p in instance.pins}
            missing = [p for p in cell.inputs if p not in instance.pins]
            if missing:
                fault(f"{source}: input {missing[0]} is unconnected")
            lines.append(f"  assign {identifier(net)} = {verilog_function(cell.functions[pin], pins)};")
            stack.extend(instance.pins[p] for p in cell.inputs)
        elif cell.kind == "register":
            stored_high = cell.compiled[pin](1, 1, 0) == 1
            leaves["register " + register_name(source)] = (net, stored_high != cell.positive)
        else:
            leaves[f"pin {source}/{pin}"] = (net, False)
    return top, lines, leaves


def write_module(path, module, ports, top, lines, leaves):
    body = [f"module {module} ("]
    body += [f"  input {identifier(port)}," for port in ports]
    body.append("  output y);")
    driven = {identifier(net) for net, _ in leaves.values()}
    wires = set(re.findall(r"\bn_\w+", "\n".join(lines))) | driven | {identifier(top)}
    wires -= {identifier(port) for port in ports}
    body += [f"  wire {wire};" for wire in sorted(wires)]
    for leaf, (net, inverted) in sorted(leaves.items()):
        body.append(f"  assign {identifier(net)} = {'~' if inverted else ''}{identifier(leaf)};")
    body += lines
    body.append(f"  assign y = {identifier(top)};")
    body.append("endmodule")
    with open(path, "w") as stream:
        stream.write("\n".join(body) + "\n")


cells = eco_patch.read_liberty(eco_patch.default_liberty())
golden = eco_patch.Netlist.read(sys.argv[1], cells)
candidate = eco_patch.Netlist.read(sys.argv[2], cells)
differing = 0
for register in sys.argv[3:]:
    first = cone(golden, register)
    second = cone(candidate, register)
    ports = sorted(set(first[2]) | set(second[2]))
    with tempfile.TemporaryDirectory() as folder:
        write_module(os.path.join(folder, "golden.v"), "golden", ports, *first)
        write_module(os.path.join(folder, "candidate.v"), "candidate", ports, *second)
        script = ("read_verilog golden.v; read_verilog candidate.v; "
                  "miter -equiv -flatten -make_outputs golden candidate miter; hierarchy -top miter; "
                  "sat -prove trigger 0 -show-inputs miter")
        run = subprocess.run(["yosys", "-p", script], cwd=folder, capture_output=True, text=True, timeout=900)
    if run.returncode != 0:
        fault(f"{register}: the solver stopped (exit {run.returncode})")
    if "SUCCESS!" in run.stdout:
        print(f"EQUAL   {register}: {len(ports)} leaves, {len(first[1])} and {len(second[1])} cells")
    elif "FAIL!" in run.stdout:
        differing += 1
        values = re.findall(r"\\in_(\S+)\s+\S+\s+\S+\s+([01])\s*$", run.stdout, re.M)
        set_leaves = ", ".join(name[2:] for name, value in values if value == "1")
        print(f"DIFFER  {register}: leaves at 1 in the difference: {set_leaves}")
    else:
        fault(f"{register}: the solver printed no verdict")
sys.exit(1 if differing else 0)
