import re
import sys
from collections import defaultdict

BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
DECLARATION = ("module", "inout", "wire", "reg", "supply0", "supply1")


def net_name(text):
    return text.strip().lstrip("\\").strip()


def read_netlist(path):
    with open(path) as file:
        text = file.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    cells = {}
    aliases = defaultdict(list)
    ports = set()
    for statement in text.split(";"):
        statement = statement.strip()
        while statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output"):
            declared = re.match(r"(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.*)$", statement, re.S)
            for name in declared.group(4).split(","):
                name = net_name(name)
                if declared.group(2) is None:
                    ports.add(name)
                else:
                    high, low = int(declared.group(2)), int(declared.group(3))
                    for index in range(min(high, low), max(high, low) + 1):
                        ports.add(f"{name}[{index}]")
            continue
        if keyword in DECLARATION:
            continue
        if keyword == "assign":
            target, source = statement[len("assign"):].split("=", 1)
            aliases[net_name(source)].append(net_name(target))
            continue
        instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            raise ValueError(f"unparsed statement: {statement[:120]}")
        pins = {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", instance.group(3))}
        cells[net_name(instance.group(2))] = (instance.group(1), pins)
    return cells, aliases, ports


def build_maps(cells):
    loads = defaultdict(list)
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in ("Y", "GCLK", "QN", "Q", "CON", "SN", "H", "L"):
                drivers[net] = name
            else:
                loads[net].append((name, pin))
    return loads, drivers


# Every scan input or scan port that a net reaches through buffers and inverters, with the
# number of inversions on the way.
def reached(net, cells, loads, aliases, ports):
    found = []
    queue = [(net, 0)]
    seen = set()
    while queue:
        current, parity = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        if current.startswith("scan_out[") and current in ports:
            found.append(("port", current, parity))
        for target in aliases.get(current, []):
            queue.append((target, parity))
        for name, pin in loads.get(current, []):
            master, pins = cells[name]
            if pin == "A" and BUFFER.match(master):
                queue.append((pins["Y"], parity))
            elif pin == "A" and INVERTER.match(master):
                queue.append((pins["Y"], parity ^ 1))
            elif pin == "SI" and SCAN_FLOP.match(master):
                found.append(("flop", name, parity))
    return found


def clock_root(net, cells, drivers, ports):
    for _ in range(200):
        if net in ports:
            return net
        name = drivers.get(net)
        if name is None:
            return "?"
        master, pins = cells[name]
        if BUFFER.match(master) or INVERTER.match(master):
            net = pins["A"]
        elif CLOCK_GATE.match(master):
            net = pins["CLK"]
        else:
            return "?"
    return "?"


def trace(chain, cells, loads, drivers, aliases, ports):
    net = f"scan_in[{chain}]"
    flops = []
    parity = 0
    on_chain = set()
    while True:
        found = reached(net, cells, loads, aliases, ports)
        if len(found) != 1:
            names = ", ".join(item[1] for item in found[:3])
            return flops, parity, f"{len(found)} scan inputs or ports after {len(flops)} flops ({names})"
        kind, name, inversions = found[0]
        parity ^= inversions
        if kind == "port":
            if name != f"scan_out[{chain}]":
                return flops, parity, f"ends on {name}"
            return flops, parity, ""
        if name in on_chain:
            return flops, parity, f"{name} twice"
        on_chain.add(name)
        flops.append(name)
        parity ^= 1
        net = cells[name][1].get("QN")
        if net is None:
            return flops, parity, f"{name} has no QN"


def main():
    netlist, report, out_dir, chain_count = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
    cells, aliases, ports = read_netlist(netlist)
    loads, drivers = build_maps(cells)
    failures = 0

    flow_chains = {}
    with open(report) as file:
        for line in file:
            fields = line.split()
            if len(fields) != 5:
                print(f"FAIL report: unparsed line '{line.strip()}'")
                failures += 1
                continue
            flow_chains[int(fields[0])] = (fields[1], int(fields[2]), net_name(fields[3]).replace("\\", ""),
                                           net_name(fields[4]).replace("\\", ""))

    scan_flops = sum(1 for master, _ in cells.values() if SCAN_FLOP.match(master))
    chained = 0
    with open(f"{out_dir}/chains.txt", "w") as table, open(f"{out_dir}/chains.mem", "w") as memory:
        for chain in range(chain_count):
            flops, parity, fault = trace(chain, cells, loads, drivers, aliases, ports)
            domains = sorted({clock_root(cells[name][1]["CLK"], cells, drivers, ports) for name in flops})
            domain = domains[0] if len(domains) == 1 else "+".join(domains)
            chained += len(flops)
            first = flops[0] if flops else "-"
            last = flops[-1] if flops else "-"
            table.write(f"{chain} {domain} {len(flops)} {parity} {first} {last}\n")
            memory.write(f"{parity:01x}{len(flops):04x}\n")
            if fault or not flops:
                print(f"FAIL chain {chain}: {fault or 'no flops'}")
                failures += 1
                continue
            if chain not in flow_chains:
                print(f"FAIL chain {chain}: missing from the stitching report")
                failures += 1
                continue
            expected = flow_chains[chain]
            traced = (domain, len(flops), first, last)
            if traced != expected:
                print(f"FAIL chain {chain}: traced {traced}, stitching report {expected}")
                failures += 1
    extra = sorted(set(flow_chains) - set(range(chain_count)))
    if extra:
        print(f"FAIL report: chains {extra} beyond scan_out[{chain_count - 1}]")
        failures += 1
    print(f"chains: {chain_count} traced, {chained} of {scan_flops} scan flops on them, "
          f"{failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
