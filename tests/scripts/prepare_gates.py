#!/usr/bin/env python3
import argparse
import pathlib
import random
import re
import sys

from netlist import Netlist, escaped

CHAINS = 8
BUFFERS = re.compile(r"(BUF|HB|INV)")


def domain(name):
    # the clock tree stage copies a clock gate as clone_N_ followed by the original's name; the copy drives part
    # of the original's flops, in the original's domain
    copy = re.fullmatch(r"clone_\d+_(.+)", name)
    if copy:
        name = copy.group(1)
    if name.startswith("u_analysis/"):
        return "switched"
    if "/" not in name and not re.fullmatch(r"_\d+_", name):
        return "flow"
    return "always_on"


def reference(net):
    return "dut." + escaped(net)


def pass_through(netlist, net):
    # loads reached through buffers and inverters, with the inversion on the way
    found = []
    todo = [(net, 0)]
    seen = set()
    while todo:
        current, inversions = todo.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in netlist.ports:
            found.append((None, current, inversions))
        for inst, pin in netlist.loads.get(current, []):
            kind = netlist.cell_type(inst)
            if BUFFERS.match(kind) and pin == "A":
                step = 1 if kind.startswith("INV") else 0
                todo.append((netlist.pins(inst)["Y"], inversions + step))
            elif "u_clamp_scan_out/" in inst:
                todo.append((netlist.pins(inst)["Y"], inversions))
            else:
                found.append((inst, pin, inversions))
    return found


def trace_chains(netlist):
    chains = {}
    for chain in range(CHAINS):
        flops = []
        inversions = 0
        net = f"scan_in[{chain}]"
        ended = False
        while not ended and len(flops) < 100000:
            step = None
            for inst, pin, inverted in pass_through(netlist, net):
                if inst is not None and pin == "SI" and netlist.is_flop(inst):
                    step = (inst, inverted)
                    break
                if inst is None and pin == f"scan_out[{chain}]":
                    ended = True
                    inversions += inverted
            if ended:
                break
            if step is None:
                break
            flops.append(step[0])
            inversions += step[1] + 1
            net = netlist.pins(step[0])["QN"]
        chains[chain] = (flops, inversions, ended)
    return chains


def read_chain_report(path):
    lengths = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError:
        return None
    if not lines or not lines[0].split()[:1] == ["chain"]:
        sys.exit(f"FAIL {path}: no chain table header")
    for line in lines[1:]:
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 4 or not fields[0].isdigit() or not fields[3].isdigit():
            sys.exit(f"FAIL {path}: unparsed line '{line}'")
        lengths[int(fields[0])] = int(fields[3])
    if sorted(lengths) != list(range(CHAINS)):
        sys.exit(f"FAIL {path}: chains {sorted(lengths)}, expected 0 to {CHAINS - 1}")
    return lengths


def enable_pin(netlist, inst):
    # the clamp's enable comes from the sequencer, its data from the analysis domain
    for pin, net in netlist.pins(inst).items():
        if pin == "Y":
            continue
        driver = netlist.driver(net)
        while driver and BUFFERS.match(netlist.cell_type(driver[0])):
            driver = netlist.driver(netlist.pins(driver[0])["A"])
        if driver is None or domain(driver[0]) != "switched":
            return pin, net
    sys.exit(f"FAIL clamp {inst}: no enable pin found")


def is_clamp(netlist, inst):
    # the RTL's clamps, and a spare AND2 or OR2 that a metal change made a clamp: one input from clamp_release
    if "u_clamp_" in inst:
        return True
    if not inst.startswith("spare_g") or not re.match(r"(AND2|OR2)", netlist.cell_type(inst)):
        return False
    for pin, net in netlist.pins(inst).items():
        if pin == "Y":
            continue
        for _ in range(16):
            if net == "clamp_release":
                return True
            driver = netlist.driver(net)
            if driver is None or not BUFFERS.match(netlist.cell_type(driver[0])):
                break
            net = netlist.pins(driver[0])["A"]
    return False


def write_random_start(netlist, folder, seed):
    generator = random.Random(seed)
    flops = sorted(name for name in netlist.instances if netlist.is_flop(name))
    forces = []
    releases = []
    for name in flops:
        net = netlist.pins(name).get("QN") or netlist.pins(name).get("Q")
        if net is None:
            continue
        forces.append(f"    force {reference(net)} = 1'b{generator.randint(0, 1)};")
        releases.append(f"    release {reference(net)};")
    text = ["task automatic force_random_start();", *forces, "endtask", "",
            "task automatic release_random_start();", *releases, "endtask", "",
            f"localparam int RANDOM_FLOPS = {len(forces)};", ""]
    (folder / "random_start.svh").write_text("\n".join(text))
    return len(forces)


def write_always_on(netlist, folder):
    # spare flip-flops have open outputs and hold no state
    flops = sorted(name for name in netlist.instances if netlist.is_flop(name) and domain(name) != "switched"
                   and (netlist.pins(name).get("QN") or netlist.pins(name).get("Q")))
    nets = [netlist.pins(name).get("QN") or netlist.pins(name).get("Q") for name in flops]
    text = [f"localparam int ALWAYS_ON_FLOPS = {len(flops)};",
            f"wire [ALWAYS_ON_FLOPS-1:0] always_on_state = {{",
            ",\n".join(f"  {reference(net)}" for net in nets), "};", "",
            "function automatic string always_on_name(input int index);",
            "  case (index)"]
    for index, name in enumerate(flops):
        text.append(f'    {index}: return "{name}";')
    text += ['    default: return "?";', "  endcase", "endfunction", ""]
    (folder / "always_on.svh").write_text("\n".join(text))
    return len(flops)


def crossings(netlist):
    boundary = []
    unclamped = []
    for net, (inst, pin) in sorted(netlist.drivers.items()):
        if domain(inst) != "switched" or netlist.cell_type(inst).startswith("ICG"):
            continue
        reached = []
        todo = [net]
        seen = set()
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in netlist.ports:
                reached.append(("port", current))
            for load, load_pin in netlist.loads.get(current, []):
                if domain(load) == "flow" and not is_clamp(netlist, load):
                    todo += [value for key, value in netlist.pins(load).items() if key.split("[")[0] in ("Y", "QN", "Q")]
                elif domain(load) != "switched":
                    reached.append((load, load_pin))
        if reached:
            boundary.append(net)
            for load, load_pin in reached:
                if not is_clamp(netlist, load):
                    unclamped.append((net, load, load_pin))
    return boundary, unclamped


def write_switched(netlist, folder):
    boundary, unclamped = crossings(netlist)
    text = ["task automatic force_switched();"]
    text += [f"    force {reference(net)} = 1'bx;" for net in boundary]
    text += ["endtask", "", "task automatic release_switched();"]
    text += [f"    release {reference(net)};" for net in boundary]
    text += ["endtask", "", f"localparam int SWITCHED_NETS = {len(boundary)};",
             "wire [SWITCHED_NETS-1:0] switched_state = {", ",\n".join(f"  {reference(net)}" for net in boundary), "};", ""]
    (folder / "switched.svh").write_text("\n".join(text))
    return boundary, unclamped


def write_clamps(netlist, folder):
    clamps = sorted(name for name in netlist.instances
                    if ("u_clamp_" in name and name.endswith("/u_cell")) or (name.startswith("spare_g") and is_clamp(netlist, name)))
    checks = []
    for name in clamps:
        pin, net = enable_pin(netlist, name)
        open_value = 0 if re.match(r"(OR|NOR)", netlist.cell_type(name)) else 1
        checks.append(f"({reference(net)} === 1'b{open_value})")
    text = [f"localparam int CLAMPS = {len(clamps)};",
            "wire [CLAMPS-1:0] clamps_open = {", ",\n".join(f"  {check}" for check in checks), "};", ""]
    (folder / "clamps.svh").write_text("\n".join(text))
    return len(clamps)


def write_chains(lengths, folder):
    text = ["function automatic int chain_length(input int chain);", "  case (chain)"]
    text += [f"    {chain}: return {lengths[chain]};" for chain in range(CHAINS)]
    text += ["    default: return 0;", "  endcase", "endfunction", "",
             "function automatic bit chain_inverts(input int chain);", "  case (chain)"]
    text += [f"    {chain}: return 1'b{lengths[chain] % 2};" for chain in range(CHAINS)]
    text += ["    default: return 0;", "  endcase", "endfunction", ""]
    (folder / "chains.svh").write_text("\n".join(text))


def write_stuck_macro(folder):
    # a stuck-at-1 read bit in row map 1, whose BIST_FAIL bit is 2
    source = pathlib.Path("macros/fakeram7_64x256.sv").read_text()
    patched = source.replace("  logic [255:0] memory [64];\n", "  logic [255:0] memory [64];\n  logic stuck = 1'b0;\n")
    patched = patched.replace("rd_out <= memory[addr_in];", "rd_out <= memory[addr_in] | {255'd0, stuck};")
    if patched.count("stuck") != 2:
        sys.exit("FAIL macros/fakeram7_64x256.sv no longer takes the stuck bit")
    broken = folder / "broken"
    broken.mkdir(exist_ok=True)
    (broken / "fakeram7_64x256.sv").write_text(patched)
    (broken / "stuck_bit.sv").write_text("module stuck_bit;\n"
                                         "  initial bist_tb.board.dut.\\u_analysis/u_row_map1/u_ram/u_macro .stuck = 1'b1;\n"
                                         "endmodule\n")


def patch_pin(text, inst, pin, net):
    found = re.search(rf"^\s*\w+\s+{re.escape(escaped(inst))}\s*\(", text, re.M)
    if found is None:
        sys.exit(f"FAIL cannot find {inst} to patch")
    start = found.start()
    end = text.index(");", start)
    block = text[start:end]
    patched, count = re.subn(rf"\.{pin}\s*\([^()]*\)", lambda match: f".{pin}({net})", block)
    if count != 1:
        sys.exit(f"FAIL cannot patch pin {pin} of {inst}")
    return text[:start] + patched + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("folder")
    parser.add_argument("--chains", help="the flow's chain report")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--break", dest="damage", choices=["scan", "xprop", "isolation"])
    parser.add_argument("--stuck-macro", action="store_true", help="write a row map model with a stuck bit")
    arguments = parser.parse_args()

    folder = pathlib.Path(arguments.folder)
    folder.mkdir(parents=True, exist_ok=True)
    netlist = Netlist(arguments.netlist)
    text = pathlib.Path(arguments.netlist).read_text()
    print(f"netlist {arguments.netlist}: {len(netlist.instances)} instances")

    # the kit has cell models for RVT alone, and the other flavours have the same functions
    text = re.sub(r"(_ASAP7_75t)_(?:L|SL)\b", r"\1_R", text)

    print(f"random start: {write_random_start(netlist, folder, arguments.seed)} flops")
    print(f"always-on flops: {write_always_on(netlist, folder)}")
    print(f"clamps: {write_clamps(netlist, folder)}")
    boundary, unclamped = write_switched(netlist, folder)
    print(f"switched nets reaching always-on logic: {len(boundary)}, not through a clamp: {len(unclamped)}")
    for net, load, pin in unclamped[:20]:
        print(f"  unclamped: {net} -> {load}/{pin}")
    (folder / "unclamped.txt").write_text("".join(f"{net} {load}/{pin}\n" for net, load, pin in unclamped))

    traced = trace_chains(netlist)
    for chain, (flops, inversions, ended) in traced.items():
        state = "reaches scan_out" if ended else "does not reach scan_out"
        print(f"chain {chain}: traced {len(flops)} flops, {inversions} inversions, {state}")
    lengths = read_chain_report(arguments.chains) if arguments.chains else None
    if lengths is None:
        print("no chain report, lengths from the traced netlist")
        lengths = {chain: len(traced[chain][0]) for chain in traced}
    else:
        print(f"chain lengths from {arguments.chains}: {[lengths[chain] for chain in range(CHAINS)]}")
    write_chains(lengths, folder)

    if arguments.damage == "scan":
        flops = traced[0][0]
        if len(flops) < 3:
            sys.exit("FAIL --break scan needs a stitched chain 0")
        middle = len(flops) // 2
        skipped_input = netlist.pins(flops[middle])["SI"]
        text = patch_pin(text, flops[middle + 1], "SI", escaped(skipped_input))
        print(f"break: chain 0 skips {flops[middle]}")
    elif arguments.damage == "xprop":
        inst, pin = netlist.driver("power_request")
        while BUFFERS.match(netlist.cell_type(inst)):
            inst, pin = netlist.driver(netlist.pins(inst)["A"])
        first_input = sorted(key for key in netlist.pins(inst) if key not in ("Y",))[0]
        text = patch_pin(text, inst, first_input, "xprop_break_open")
        text = text.replace(";\n", ";\n wire xprop_break_open;\n", 1)
        print(f"break: {inst}/{first_input} left open")
    elif arguments.damage == "isolation":
        inst = "u_clamp_result_write/u_cell"
        pin, net = enable_pin(netlist, inst)
        text = patch_pin(text, inst, pin, "1'b1")
        print(f"break: {inst}/{pin} tied open")

    if arguments.stuck_macro:
        write_stuck_macro(folder)
        print("stuck bit: read bit 0 of u_analysis/u_row_map1/u_ram/u_macro")

    (folder / "rockwood.v").write_text(text)


if __name__ == "__main__":
    main()
