#!/usr/bin/env python3
"""Synthesis of the guard patch onto the spare cells that each site has free.

Usage: patch_synth.py OUT_DIR SPARES, where SPARES lists "site master count"
a line. Writes OUT_DIR/patch_cells.tcl for eco/guard.tcl and OUT_DIR/usage.txt.
"""
import itertools
import json
import os
import subprocess
import sys

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LIBERTY = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
SOURCES = ["rtl/xcvr_pkg.sv", "eco/guard_register_site.sv", "eco/guard_relay.sv", "eco/guard_copy_site.sv",
           "eco/guard_patch.sv"]
TOP = "guard_patch"
FLOP = "sg13g2_dfrbpq_1"
SPARE_FLOP = "sg13g2_sdfrbpq_1"
INVERTER = "sg13g2_inv_1"
# ABC fails without a buffer in its library, though the patch needs none.
BUFFER = "sg13g2_buf_1"
BASIC = {"sg13g2_nand2_1", "sg13g2_nor2_1", INVERTER}
# ABC's own mapping, and one for delay
TARGETS = ["", "-D 1000"]


def yosys(script, log):
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-p", script], cwd=REPO, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode:
        sys.exit(f"patch_synth: yosys failed, see {log}")


def kit_cells():
    cells = []
    with open(LIBERTY) as handle:
        for line in handle:
            words = line.replace("(", " ").replace(")", " ").replace('"', " ").split()
            if len(words) >= 2 and words[0] == "cell":
                cells.append(words[1])
    return cells


KIT_CELLS = kit_cells()


def barred(allowed):
    return " ".join(f"-dont_use {cell}" for cell in KIT_CELLS if cell not in allowed)


def read_sources():
    return (f"read_liberty -lib {LIBERTY}; "
            f"read_slang --top {TOP} --keep-hierarchy -D GUARD {' '.join(SOURCES)}")


def map_instance(name, module_name, allowed, target, out_dir):
    result = os.path.join(out_dir, f"{name}.json")
    yosys(f"{read_sources()}; hierarchy -check -top {module_name}; "
          f"synth -top {module_name} -flatten; "
          f"dfflibmap -liberty {LIBERTY} {barred({FLOP})}; "
          f"abc -liberty {LIBERTY} {target} {barred(set(allowed) | {BUFFER})}; opt_clean -purge; "
          f"write_json {result}",
          os.path.join(out_dir, f"{name}.log"))
    with open(result) as handle:
        return json.load(handle)["modules"][module_name]


def count(modules):
    counts = {}
    for module in modules:
        for cell in module["cells"].values():
            master = SPARE_FLOP if cell["type"] == FLOP else cell["type"]
            counts[master] = counts.get(master, 0) + 1
    return counts


# A type that a site runs short of can take a spare of another type with
# inputs joined: an inverter a NOR, NAND, AOI or OAI, a NAND an OAI (A1 = A2)
# and a NOR an AOI.
SUBSTITUTES = {
    "sg13g2_nand2_1": [("sg13g2_o21ai_1", {"A1": "A", "A2": "A", "B1": "B", "Y": "Y"})],
    "sg13g2_nor2_1": [("sg13g2_a21oi_1", {"A1": "A", "A2": "A", "B1": "B", "Y": "Y"})],
    INVERTER: [("sg13g2_nor2_1", {"A": "A", "B": "A", "Y": "Y"}),
               ("sg13g2_nand2_1", {"A": "A", "B": "A", "Y": "Y"}),
               ("sg13g2_a21oi_1", {"A1": "A", "A2": "A", "B1": "A", "Y": "Y"}),
               ("sg13g2_o21ai_1", {"A1": "A", "A2": "A", "B1": "A", "Y": "Y"})],
}


def depth(module):
    """Most gates from the late error to a flop's D, in a copy's decision."""
    late = set(module["ports"].get("error_next", {}).get("bits", []))
    drivers = {}
    for cell in module["cells"].values():
        for pin, bits in cell["connections"].items():
            if pin in ("X", "Y", "Q"):
                drivers[bits[0]] = cell
    levels = {}

    def level(bit):
        if bit not in levels:
            cell = drivers.get(bit)
            if cell is None or cell["type"] == FLOP:
                levels[bit] = 0 if bit in late else -len(module["cells"])
            else:
                levels[bit] = 1 + max(level(bits[0]) for pin, bits in cell["connections"].items()
                                      if pin not in ("X", "Y"))
        return levels[bit]

    return max([level(cell["connections"]["D"][0]) for cell in module["cells"].values() if cell["type"] == FLOP]
               + [0])


def substitutions(counts, free):
    """Cells of each type to be bound to another type as (type, spare) counts,
    or None where the mapping does not fit the free spares."""
    left = {master: free.get(master, 0) - counts.get(master, 0) for master in set(free) | set(counts)}
    moves = {}
    for master in SUBSTITUTES:
        for spare, _ in SUBSTITUTES[master]:
            while left[master] < 0 and left.get(spare, 0) > 0:
                left[master] += 1
                left[spare] -= 1
                moves[(master, spare)] = moves.get((master, spare), 0) + 1
    if any(number < 0 for number in left.values()):
        return None
    return moves


def main():
    out_dir, spares_file = sys.argv[1], sys.argv[2]
    os.makedirs(out_dir, exist_ok=True)

    # free spares by site
    free = {}
    with open(spares_file) as handle:
        for line in handle:
            if line.split():
                site, master, number = line.split()
                free.setdefault(site, {})[master] = int(number)

    # instances of the top module and the site each belongs to
    top_json = os.path.join(out_dir, "top.json")
    yosys(f"{read_sources()}; hierarchy -check -top {TOP}; proc; opt_clean; write_json {top_json}",
          os.path.join(out_dir, "top.log"))
    with open(top_json) as handle:
        top = json.load(handle)["modules"][TOP]
    instances = {}
    for name, cell in top["cells"].items():
        site = next((site for site in free if name.startswith(site)), None)
        if site is None:
            sys.exit(f"patch_synth: instance {name} belongs to no spare site")
        instances[name] = {"site": site, "module": cell["type"], "connections": cell["connections"]}

    # Each site is mapped with every choice of its optional cell types, both
    # ways, and
    # of the mappings that its free spares can take, the one with the fewest
    # gates from the late error to a flop is kept, then the one with the
    # fewest cells.
    # ABC knows no cell budget, and barring types one at a time went round in
    # circles. The echo copy's decision missed setup by 0.26 ns at 11 gates.
    modules = {}
    usage = {}
    for site in free:
        names = [name for name, instance in instances.items() if instance["site"] == site]
        optional = sorted(set(free[site]) - BASIC - {SPARE_FLOP})
        best = None
        for size, target in itertools.product(range(len(optional), -1, -1), TARGETS):
            for extra in itertools.combinations(optional, size):
                allowed = (BASIC & set(free[site])) | set(extra)
                mapped = {name: map_instance(name, instances[name]["module"], allowed, target, out_dir)
                          for name in names}
                counts = count(mapped.values())
                moves = substitutions(counts, free[site])
                total = sum(counts.values())
                levels = max(depth(module) for module in mapped.values())
                if moves is not None and (best is None or (levels, total) < best[0]):
                    best = ((levels, total), mapped, counts, moves)
        if best is None:
            sys.exit(f"patch_synth: no mapping of {site} fits its free spares {free[site]}")
        (levels, total), mapped, counts, moves = best
        for name in names:
            for cell in mapped[name]["cells"].values():
                for spare, pins in SUBSTITUTES.get(cell["type"], []):
                    if moves.get((cell["type"], spare), 0) > 0:
                        moves[(cell["type"], spare)] -= 1
                        cell["type"] = spare
                        cell["connections"] = {pin: cell["connections"][own] for pin, own in pins.items()}
                        break
        modules.update(mapped)
        usage[site] = count(mapped.values())
        print(f"patch_synth: {site} takes {total} of its {sum(free[site].values())} free spares, "
              f"at most {levels} gates from the error to a flop")

    # top-level nets by name, ports first
    top_bits = {}
    for name, net in sorted(top["netnames"].items(), key=lambda item: item[0] not in top["ports"]):
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and bit not in top_bits:
                top_bits[bit] = name if len(net["bits"]) == 1 else f"{name}[{index + net.get('offset', 0)}]"

    lines = ["# Generated by eco/patch_synth.py from the guard patch in eco/; do not edit.",
             "# top-level ports: name direction", "set patch_ports {"]
    for name, port in top["ports"].items():
        lines += [f"  {{{{{top_bits[bit]}}} {port['direction']}}}" for bit in port["bits"]]
    lines += ["}", "# cells: site name master {pin net ...}", "set patch_cells {"]
    for name, instance in instances.items():
        module = modules[name]
        outer = {}
        for port, bits in module["ports"].items():
            for index, bit in enumerate(bits["bits"]):
                connection = instance["connections"].get(port, [])
                if index < len(connection) and isinstance(connection[index], int):
                    outer[bit] = top_bits[connection[index]]
        # ABC's names are replaced by numbers, RTL names kept
        local = {}
        for net_name, net in sorted(module["netnames"].items(), key=lambda item: item[1]["hide_name"]):
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and bit not in local:
                    if net["hide_name"]:
                        local[bit] = f"net{len(local)}"
                    else:
                        local[bit] = net_name if len(net["bits"]) == 1 else f"{net_name}[{index}]"
        for number, (cell_name, cell) in enumerate(sorted(module["cells"].items())):
            if cell_name.startswith("$"):
                cell_name = f"cell{number}"
            pins = []
            for pin, bits in sorted(cell["connections"].items()):
                bit = bits[0]
                if not isinstance(bit, int):
                    sys.exit(f"patch_synth: pin {pin} of {name}/{cell_name} is tied to {bit}")
                net = outer.get(bit, f"{name}/{local[bit]}")
                pins.append(f"{pin} {{{net}}}")
            master = SPARE_FLOP if cell["type"] == FLOP else cell["type"]
            lines.append(f"  {{{instance['site']} {{{name}/{cell_name}}} {master} {{{' '.join(pins)}}}}}")
    lines.append("}")
    with open(os.path.join(out_dir, "patch_cells.tcl"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    with open(os.path.join(out_dir, "usage.txt"), "w") as handle:
        for site, counts in usage.items():
            for master in sorted(free[site]):
                handle.write(f"{site} {master} {counts.get(master, 0)} {free[site][master]}\n")


if __name__ == "__main__":
    main()
