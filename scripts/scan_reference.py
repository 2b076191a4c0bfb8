#!/usr/bin/env python3
# scan_reference.py NETLIST CHAINS OUT: a synthesized netlist with the chains of a chain report
import re
import sys

HEADER = re.compile(r"chain scan_in\[(\d+)\] scan_out\[(\d+)\] clock (\S+) supply (\S+) "
                    r"length (\d+) start (inverter|none)$")
TWINS = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}
INSTANCE = re.compile(r"^  (\S+) (\\\S+ |[A-Za-z_][\w$]*) ?\((.*?)\n  \);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def read_chains(path):
    chains = []
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            if line.startswith("  ") and line.strip():
                if not chains:
                    sys.exit(f"{path}:{number}: flop before the first chain")
                chains[-1]["flops"].append(line.strip().replace("\\", ""))
                continue
            match = HEADER.match(line)
            if not match:
                sys.exit(f"{path}:{number}: unread line: {line}")
            scan_in, scan_out, _, _, length, start = match.groups()
            if scan_in != scan_out:
                sys.exit(f"{path}:{number}: scan_in[{scan_in}] ends at scan_out[{scan_out}]")
            chains.append({"port": int(scan_in), "length": int(length), "inverter": start == "inverter",
                           "flops": []})
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            sys.exit(f"{path}: chain {chain['port']} lists {len(chain['flops'])} flops, not {chain['length']}")
    return chains


def main():
    netlist_path, chains_path, out_path = sys.argv[1:4]
    chains = read_chains(chains_path)
    with open(netlist_path) as netlist:
        text = netlist.read()
    if text.count("\nmodule ") != 1:
        sys.exit(f"{netlist_path}: one module expected")

    # FLOPS
    # Each flop of a chain becomes its scan twin, with the previous stage's QN
    # on SI. The stitch puts no cell between stages, only buffers.
    listed = [flop for chain in chains for flop in chain["flops"]]
    wanted = set(listed)
    if len(wanted) != len(listed):
        sys.exit(f"{chains_path}: a flop is listed twice")
    found = {}
    for match in INSTANCE.finditer(text):
        name = match.group(2).strip().lstrip("\\")
        if name in wanted:
            found[name] = match
    missing = sorted(wanted - set(found))
    if missing:
        sys.exit(f"{netlist_path}: {len(missing)} chain flops missing, first {missing[0]}")

    wires = []
    outputs = {}
    for name, match in found.items():
        pins = dict(PIN.findall(match.group(3)))
        net = pins.get("QN", "").strip()
        if not net:
            net = f"scan_reference_qn_{len(wires)}"
            wires.append(net)
        outputs[name] = net

    edits = {}
    added = []
    for chain in chains:
        port = chain["port"]
        previous = f"scan_in[{port}]"
        if chain["inverter"]:
            previous = f"scan_reference_in_{port}"
            wires.append(previous)
            added.append(f"  INVx1_ASAP7_75t_R scan_reference_in_{port} (\n    .A(scan_in[{port}]),\n"
                         f"    .Y({previous})\n  );\n")
        for flop in chain["flops"]:
            match = found[flop]
            master = match.group(1)
            kind, threshold = master.split("_", 1)
            if kind not in TWINS:
                sys.exit(f"{flop}: {master} has no scan twin")
            pins = PIN.findall(match.group(3))
            lines = [f"    .{pin}({net})" for pin, net in pins if pin not in ("SE", "SI")]
            lines += ["    .SE(scan_en)", f"    .SI({previous})"]
            edits[match.start()] = (match.end(), f"  {TWINS[kind]}_{threshold} {match.group(2).rstrip()} (\n"
                                    + ",\n".join(lines) + "\n  );\n")
            previous = outputs[flop]

        # The constant that synthesis put on the chain's scan_out is left
        # without a load.
        driven = f".Y(scan_out[{port}])"
        if text.count(driven) != 1:
            sys.exit(f"{netlist_path}: scan_out[{port}] has {text.count(driven)} drivers")
        unused = f"scan_reference_unused_{port}"
        wires.append(unused)
        for match in INSTANCE.finditer(text):
            if driven in match.group(3):
                edits[match.start()] = (match.end(), match.group(0).replace(driven, f".Y({unused})"))
        added.append(f"  BUFx2_ASAP7_75t_R scan_reference_out_{port} (\n    .A({previous}),\n"
                     f"    .Y(scan_out[{port}])\n  );\n")

    # NETLIST
    pieces = []
    at = 0
    for start in sorted(edits):
        end, replacement = edits[start]
        pieces += [text[at:start], replacement]
        at = end
    pieces.append(text[at:])
    text = "".join(pieces)
    header_end = text.index(");\n", text.index("\nmodule ")) + 3
    declarations = "".join(f"  wire {wire};\n" for wire in wires)
    end = text.rindex("endmodule")
    text = text[:header_end] + declarations + text[header_end:end] + "".join(added) + text[end:]
    with open(out_path, "w") as out:
        out.write(text)
    print(f"scan reference: {len(found)} flops on {len(chains)} chains, from {netlist_path}")


if __name__ == "__main__":
    main()
