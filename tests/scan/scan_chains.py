#!/usr/bin/env python3
"""Scan chains of a gate-level netlist, traced and checked against a shift run."""

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_[LRS]L?$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dx\w+|CKBUFx\w+)_ASAP7_75t_[LRS]L?$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_[LRS]L?$")

RESULT = re.compile(r"^SCAN chain (\d+) (length (\d+) (plain|inverted)|no match)$")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []
        self.loads = {}

    def add_load(self, net, instance, pin):
        self.loads.setdefault(net, []).append((instance, pin))


def bit_names(name, width):
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def clean(name):
    return name[1:] if name.startswith("\\") else name


def parse(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0

    def expression(start):
        # one connection: a net, a bit or a constant; concatenations are
        # split into their bits
        depth = 0
        index = start
        parts = []
        while True:
            token = tokens[index]
            if token in "({":
                depth += 1
            elif token in ")}":
                if depth == 0:
                    return parts, index
                depth -= 1
            parts.append(token)
            index += 1

    def net_bits(parts):
        if not parts:
            return []
        if parts[0] == "{":
            bits = []
            body = parts[1:-1]
            group = []
            for token in body + [","]:
                if token == ",":
                    bits.extend(net_bits(group))
                    group = []
                else:
                    group.append(token)
            return bits
        if len(parts) == 4 and parts[1] == "[" and parts[3] == "]":
            return [f"{clean(parts[0])}[{parts[2]}]"]
        if len(parts) == 1:
            return [clean(parts[0])]
        return ["".join(parts)]

    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(clean(tokens[position + 1]))
        modules[module.name] = module
        position = tokens.index(";", position) + 1
        while tokens[position] != "endmodule":
            keyword = tokens[position]
            end = tokens.index(";", position)
            if keyword in ("input", "output", "inout", "wire"):
                statement = tokens[position + 1:end]
                width = None
                if statement and statement[0] == "[":
                    width = (int(statement[1]), int(statement[3]))
                    statement = statement[5:]
                if keyword != "wire":
                    for name in statement:
                        if name != ",":
                            for bit in bit_names(clean(name), width):
                                module.ports[bit] = keyword
            elif keyword == "assign":
                statement = tokens[position + 1:end]
                split = statement.index("=")
                left = net_bits(statement[:split])
                right = net_bits(statement[split + 1:])
                if len(left) == len(right):
                    for target, source in zip(left, right):
                        module.instances.append(("assign", f"assign_{target}", {"A": source, "Y": target}))
                        module.add_load(source, len(module.instances) - 1, "A")
            else:
                cell = clean(keyword)
                name = clean(tokens[position + 1])
                pins = {}
                index = position + 3
                while index < end:
                    if tokens[index] == ".":
                        pin = tokens[index + 1]
                        parts, index = expression(index + 3)
                        bits = net_bits(parts)
                        if len(bits) == 1:
                            pins[pin] = bits[0]
                        else:
                            for offset, bit in enumerate(bits):
                                pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                    index += 1
                module.instances.append((cell, name, pins))
                for pin, net in pins.items():
                    module.add_load(net, len(module.instances) - 1, pin)
            position = end + 1
        position += 1
    return modules


def follow(module, net, seen):
    """Scan loads of a net, looking through buffers and inverters.

    Returns (load, inversions) pairs, where a load is ("flop", instance),
    ("bank", instance, chain) or ("out", port).
    """
    found = []
    if module.ports.get(net) == "output" and net.startswith("test_scan_out["):
        found.append((("out", net), 0))
    for index, pin in module.loads.get(net, []):
        cell, name, pins = module.instances[index]
        if SCAN_FLOP.match(cell) and pin == "SI":
            found.append((("flop", index), 0))
        elif cell == "frc_bank":
            match = re.fullmatch(r"test_scan_in\[(\d+)\]", pin)
            if match:
                found.append((("bank", index, int(match.group(1))), 0))
        elif (BUFFER.match(cell) or INVERTER.match(cell) or cell == "assign") and pin == "A":
            output = pins.get("Y")
            if output is None or output in seen:
                continue
            seen.add(output)
            flip = 1 if INVERTER.match(cell) else 0
            for load, inversions in follow(module, output, seen):
                found.append((load, inversions + flip))
    return found


def trace(module, start, banks):
    """Follows one chain and returns its top flops, bank flops, inversions
    outside the flops, end port and the problem that stopped the trace."""
    top = bank = inversions = 0
    net = start
    visited = set()
    while True:
        loads = follow(module, net, {net})
        if len(loads) != 1:
            where = ", ".join(str(load) for load, _ in loads) or "nothing"
            return top, bank, inversions, None, f"net {net} reaches {where}"
        (load, flips), = loads
        inversions += flips
        if load[0] == "out":
            return top, bank, inversions, load[1], None
        if load[0] == "flop":
            index = load[1]
            if index in visited:
                return top, bank, inversions, None, f"loop at {module.instances[index][1]}"
            visited.add(index)
            top += 1
            net = module.instances[index][2].get("QN")
            if net is None:
                return top, bank, inversions, None, f"{module.instances[index][1]} drives nothing"
            continue
        index, chain = load[1], load[2]
        _, name, pins = module.instances[index]
        if banks is None:
            return top, bank, inversions, None, f"{name} has no netlist"
        inner = banks.get(chain)
        if inner is None or inner[4] is not None:
            return top, bank, inversions, None, f"{name} chain {chain} is broken"
        bank += inner[0]
        inversions += inner[2]
        net = pins.get(inner[3])
        if net is None:
            return top, bank, inversions, None, f"{name} {inner[3]} drives nothing"


def scan_ports(module, direction):
    ports = {}
    for name, kind in module.ports.items():
        match = re.fullmatch(r"test_scan_(in|out)\[(\d+)\]", name)
        if match and match.group(1) == direction:
            ports[int(match.group(2))] = name
    return ports


def chains_of(module, banks):
    result = {}
    for chain, port in sorted(scan_ports(module, "in").items()):
        result[chain] = trace(module, port, banks)
    return result


def read_results(path):
    results = {}
    finished = False
    problems = []
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if not line.startswith("SCAN"):
                continue
            if line == "SCAN DONE":
                finished = True
                continue
            match = RESULT.match(line)
            if not match:
                problems.append(f"unparsed line: {line}")
                continue
            chain = int(match.group(1))
            if match.group(3) is None:
                results[chain] = None
            else:
                results[chain] = (int(match.group(3)), match.group(4) == "inverted")
    return results, finished, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--bank-netlist")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--max-length", type=int, default=600)
    parser.add_argument("--results", required=True)
    parser.add_argument("--exit-status", type=int, required=True)
    parser.add_argument("--seconds", type=int, required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    modules = parse(arguments.netlist)
    if arguments.top not in modules:
        sys.exit(f"no module {arguments.top} in {arguments.netlist}")
    top = modules[arguments.top]

    banks = None
    if arguments.bank_netlist:
        bank_modules = parse(arguments.bank_netlist)
        if "frc_bank" not in bank_modules:
            sys.exit(f"no module frc_bank in {arguments.bank_netlist}")
        banks = chains_of(bank_modules["frc_bank"], None)

    problems = []
    inputs = scan_ports(top, "in")
    outputs = scan_ports(top, "out")
    if len(inputs) != arguments.chains or len(outputs) != arguments.chains:
        problems.append(f"{len(inputs)} scan inputs and {len(outputs)} scan outputs, "
                        f"expected {arguments.chains} of each")
    traced = chains_of(top, banks)
    results, finished, result_problems = read_results(arguments.results)
    problems += result_problems
    if not finished:
        problems.append("the shift run did not finish")
    if arguments.exit_status != 0:
        problems.append(f"the simulator exited with {arguments.exit_status}")

    rows = []
    for chain in sorted(set(traced) | set(results) | set(range(arguments.chains))):
        top_flops, bank_flops, inversions, end, trouble = traced.get(chain, (0, 0, 0, None, "no scan input"))
        measured = results.get(chain, "missing")
        verdict = "pass"
        note = ""
        if measured == "missing":
            verdict, note = "FAIL", "no result from the shift run"
        elif measured is None:
            verdict, note = "FAIL", "output never matched"
        else:
            length, inverted = measured
            if length == 0:
                verdict, note = "FAIL", "no flops"
            elif inverted != bool(length % 2):
                verdict, note = "FAIL", "polarity is not one inversion per flop"
            elif length > arguments.max_length:
                verdict, note = "FAIL", f"longer than {arguments.max_length} flops"
        if trouble:
            if verdict == "pass":
                verdict = "FAIL"
            note = "; ".join(filter(None, [note, f"trace: {trouble}"]))
        elif measured not in ("missing", None):
            if measured[0] != top_flops + bank_flops:
                verdict = "FAIL"
                note = "; ".join(filter(None, [note, f"trace finds {top_flops + bank_flops} flops"]))
            expected_end = f"test_scan_out[{chain}]"
            if end != expected_end:
                verdict = "FAIL"
                note = "; ".join(filter(None, [note, f"trace ends at {end}"]))
        length = "-" if measured in ("missing", None) else str(measured[0])
        rows.append((chain, length, top_flops, bank_flops, inversions, verdict, note))

    failed = [row for row in rows if row[5] != "pass"]
    lengths = [int(row[1]) for row in rows if row[1] != "-"]
    with open(arguments.report, "w") as report:
        report.write(f"scan chains of {arguments.top} in {arguments.netlist}\n")
        if banks is not None:
            report.write(f"bank netlist {arguments.bank_netlist}\n")
        report.write(f"limit {arguments.max_length} flops, {arguments.chains} chains expected, "
                     f"simulation {arguments.seconds} s\n\n")
        if banks is None:
            report.write(f"{'chain':>5}  {'length':>6}  {'flops':>5}  {'inverters':>9}  result\n")
        else:
            report.write(f"{'chain':>5}  {'length':>6}  {'top':>5}  {'bank':>5}  {'inverters':>9}  result\n")
        for chain, length, top_flops, bank_flops, inversions, verdict, note in rows:
            flops = f"{top_flops:>5}" if banks is None else f"{top_flops:>5}  {bank_flops:>5}"
            report.write(f"{chain:>5}  {length:>6}  {flops}  {inversions:>9}  {verdict}"
                         f"{'  ' + note if note else ''}\n")
        report.write("\n")
        if lengths:
            report.write(f"longest {max(lengths)}, shortest {min(lengths)}, total {sum(lengths)} flops\n")
        for problem in problems:
            report.write(f"FAIL {problem}\n")
        report.write(f"{len(rows) - len(failed)} of {len(rows)} chains pass\n")
        passed = not failed and not problems
        report.write("SCAN PASS\n" if passed else "SCAN FAIL\n")

    with open(arguments.report) as report:
        sys.stdout.write(report.read())
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
