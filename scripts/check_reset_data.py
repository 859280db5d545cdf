import argparse
import json
import os
import subprocess
import sys

ASYNC_PORTS = {"ARST", "SET", "CLR", "ALOAD", "AD"}
CLOCK_PORTS = {"CLK", "EN"}


def fail(message):
    print(f"FAIL  reset_data   {message}")
    sys.exit(1)


def read_design(top, out_dir, rtl, libs, blackboxes):
    os.makedirs(out_dir, exist_ok=True)
    netlist = os.path.join(out_dir, f"{top}_reset_data.json")
    script = [f"read_liberty -lib {lib}" for lib in libs]
    script += [
        f"read_slang --top {top} "
        + "".join(f"--blackboxed-module {name} " for name in blackboxes) + " ".join(rtl),
        f"hierarchy -top {top}",
        "proc",
        "flatten",
        "connect -set test_mode 1'b0",
        "opt -fast",
        "opt_clean -purge",
        f"write_json {netlist}",
    ]
    log = os.path.join(out_dir, f"{top}_reset_data.log")
    with open(log, "w") as stream:
        result = subprocess.run(["yosys", "-q", "-p", "; ".join(script)], stdout=stream,
                                stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"yosys stopped, see {log}")
    with open(netlist) as stream:
        return json.load(stream)["modules"][top]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top")
    parser.add_argument("out_dir")
    parser.add_argument("rtl", nargs="+")
    parser.add_argument("--reset", action="append", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--blackbox", action="append", default=[])
    options = parser.parse_args()

    own_domain = dict(item.split(":") for item in options.reset)
    module = read_design(options.top, options.out_dir, options.rtl, options.lib, options.blackbox)

    # NETLIST GRAPH
    port_bits = {}
    for name, port in module["ports"].items():
        for bit in port["bits"]:
            port_bits[bit] = name
    for name in list(own_domain) + list(own_domain.values()):
        if name not in module["ports"]:
            fail(f"no port {name} in {options.top}")

    net_names = {}
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and (bit not in net_names or not net["hide_name"]):
                net_names[bit] = name if len(net["bits"]) == 1 else f"{name}[{index}]"

    driver = {}
    readers = {}
    registers = {}
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        kind = cell["type"]
        is_register = "ff" in kind or "latch" in kind
        if is_register:
            registers[name] = cell
        for port, bits in cell["connections"].items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if directions.get(port) == "output":
                    driver[bit] = (name, port)
                else:
                    readers.setdefault(bit, []).append((name, port))
        if not directions:
            fail(f"cell {name} ({kind}) has no port directions")

    def input_cone(bits):
        """Bits where the combinational cone of bits starts: ports and register or blackbox outputs."""
        seen = set()
        sources = set()
        stack = [bit for bit in bits if isinstance(bit, int)]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit not in driver:
                sources.add(bit)
                continue
            name, _ = driver[bit]
            cell = module["cells"][name]
            if name in registers or not cell["type"].startswith("$"):
                sources.add(bit)
                continue
            for port, inputs in cell["connections"].items():
                if cell["port_directions"][port] == "input":
                    stack.extend(bit for bit in inputs if isinstance(bit, int))
        return sources

    def pins(cell, names):
        return [bit for port, bits in cell["connections"].items() if port in names for bit in bits]

    def data_pins(cell):
        return [bit for port, bits in cell["connections"].items()
                if cell["port_directions"][port] == "input" and port not in ASYNC_PORTS | CLOCK_PORTS
                for bit in bits]

    def label(name):
        q_bits = [bit for bit in pins(registers[name], {"Q"}) if isinstance(bit, int)]
        return net_names.get(q_bits[0], name) if q_bits else name

    # CLOCK DOMAINS
    clock_ports = set(own_domain.values())
    domain = {}
    for name, cell in registers.items():
        clocks = {port_bits.get(bit) for bit in input_cone(pins(cell, CLOCK_PORTS))} & clock_ports
        if len(clocks) != 1:
            fail(f"register {name} has clocks {sorted(clocks)} among {sorted(clock_ports)}")
        domain[name] = clocks.pop()

    # ASYNCHRONOUS SOURCES OF EACH RESET
    # The reset port, and every register output that the reset clears or sets
    # at once, directly or through another such register
    checked = 0
    faults = []
    for reset, home in sorted(own_domain.items()):
        reset_bits = set(module["ports"][reset]["bits"])
        asynchronous = set(reset_bits)
        cleared = set()
        changed = True
        while changed:
            changed = False
            for name, cell in registers.items():
                if name in cleared:
                    continue
                if input_cone(pins(cell, ASYNC_PORTS)) & asynchronous:
                    cleared.add(name)
                    asynchronous.update(bit for bit in pins(cell, {"Q"}) if isinstance(bit, int))
                    changed = True
        if not cleared:
            fail(f"no register is cleared by {reset}")

        for name, cell in sorted(registers.items()):
            if domain[name] == home or name in cleared:
                continue
            checked += 1
            reached = input_cone(data_pins(cell)) & asynchronous
            if not reached:
                continue
            d_bits = pins(cell, {"D"})
            q_bits = [bit for bit in pins(cell, {"Q"}) if isinstance(bit, int)]
            next_stages = {reader for bit in q_bits for reader in readers.get(bit, [])}
            first_stage = (
                len(d_bits) == 1 and d_bits[0] in asynchronous
                and not (input_cone([bit for bit in data_pins(cell) if bit not in d_bits]) & asynchronous)
                and len(next_stages) == 1
                and next(iter(next_stages))[1] == "D"
                and next(iter(next_stages))[0] in registers
                and domain[next(iter(next_stages))[0]] == domain[name]
                and all(bit not in port_bits for bit in q_bits))
            if first_stage:
                print(f"reset_data: {label(name)} ({domain[name]}) is a synchronizer first stage for {reset}")
                continue
            through = sorted(net_names.get(bit, port_bits.get(bit, str(bit))) for bit in reached)
            faults.append(f"{label(name)} ({domain[name]}) reads {reset} through {', '.join(through[:3])}")

    for fault in faults:
        print(f"reset_data: {fault}")
    if checked == 0:
        fail("no register outside a reset's own domain was checked")
    if faults:
        fail(f"{len(faults)} registers read an asynchronous reset of another domain as data")
    print(f"PASS  reset_data   {checked} registers outside each reset's own domain, "
          f"none reads the reset as data but through a synchronizer")


if __name__ == "__main__":
    main()
