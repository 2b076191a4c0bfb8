#!/usr/bin/env python3
import re
import sys

HEADER = re.compile(r"chain scan_in\[(\d+)\] scan_out\[(\d+)\] clock (\S+) supply (\S+) "
                    r"length (\d+) start (inverter|none)$")
DOMAINS = {"VDD_AON": "PD_AON", "VDD_FT": "PD_FT"}


def read_report(path):
    chains = {}
    current = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            if line.startswith("  ") and line.strip():
                if current is None:
                    sys.exit(f"{path}:{number}: flop before the first chain")
                current["flops"] += 1
                continue
            match = HEADER.match(line)
            if not match:
                sys.exit(f"{path}:{number}: unread line: {line}")
            scan_in, scan_out, clock, supply, length, start = match.groups()
            if scan_in != scan_out:
                sys.exit(f"{path}:{number}: scan_in[{scan_in}] ends at scan_out[{scan_out}]")
            if int(scan_in) in chains:
                sys.exit(f"{path}:{number}: chain {scan_in} listed twice")
            current = {"clock": clock, "supply": supply, "length": int(length),
                       "inverter": start == "inverter", "flops": 0}
            chains[int(scan_in)] = current
    if not chains:
        sys.exit(f"{path}: no chain")
    for index, chain in chains.items():
        if chain["flops"] != chain["length"]:
            sys.exit(f"{path}: chain {index} lists {chain['flops']} flops, not {chain['length']}")
    return chains


def row(index, chain, supply, domain, source):
    # Every scan flop has only an inverted output, and so has the optional
    # inverter at the start.
    inverted = (chain["length"] + chain["inverter"]) % 2
    return [str(index), f"scan_in[{index}]", f"scan_out[{index}]", f"{chain['length']:,}",
            chain["clock"], domain, supply, "yes" if chain["inverter"] else "no",
            "inverted" if inverted else "same", source]


def table(title, rows):
    columns = ["chain", "port in", "port out", "length", "clock", "domain", "supply",
               "start inverter", "scan_out polarity", "flops in"]
    widths = [max(len(line[i]) for line in rows + [columns]) for i in range(len(columns))]
    lines = [title, ""]
    for line in [columns, ["-" * width for width in widths]] + rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
    return "\n".join(lines) + "\n"


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: handoff_chains.py PARTITION PARTITION_REPORT TOP TOP_REPORT COPIES")
    partition, partition_report, top, top_report, copies = sys.argv[1:]
    copies = int(copies)
    partition_chains = read_report(partition_report)
    top_chains = read_report(top_report)

    # PARTITION ALONE
    # Its single supply pin becomes VDD_FT at the top.
    rows = []
    for index in sorted(partition_chains):
        chain = partition_chains[index]
        rows.append(row(index, chain, chain["supply"], "PD_FT at the top", partition))
    if sorted(partition_chains) != list(range(len(partition_chains))):
        sys.exit(f"{partition_report}: chains are not numbered from 0 without gaps")

    # TOP
    # Partition p chain c is top chain 2p+c, through the clamp, which adds no stage.
    per_copy = len(partition_chains)
    top_rows = {}
    for copy in range(copies):
        for index, chain in partition_chains.items():
            top_index = per_copy * copy + index
            if top_index in top_chains:
                sys.exit(f"{top_report}: top chain {top_index} is also a partition chain")
            top_rows[top_index] = row(top_index, chain, "VDD_FT", "PD_FT",
                                      f"u_part{copy} chain {index}")
    for index, chain in top_chains.items():
        if chain["supply"] not in DOMAINS:
            sys.exit(f"{top_report}: chain {index} on supply {chain['supply']}, in no power domain")
        top_rows[index] = row(index, chain, chain["supply"], DOMAINS[chain["supply"]], top)
    if sorted(top_rows) != list(range(len(top_rows))):
        sys.exit(f"{top_report}: the top's chains are not numbered from 0 without gaps")

    sys.stdout.write(table(f"{top}: {len(top_rows)} scan chains", [top_rows[i] for i in sorted(top_rows)]))
    sys.stdout.write("\n")
    sys.stdout.write(table(f"{partition}: {len(rows)} scan chains", rows))


if __name__ == "__main__":
    main()
