# ==============================================================================
# spef_nets.py : resistance and capacitance of nets in SPEF files
# ==============================================================================
"""Usage: spef_nets.py NETS LABEL=FILE.spef...

Each line of NETS holds a net name and may add a driver pin and a load pin
(instance/pin). A net missing from a file, or with no wire between the two
pins, makes the exit code 1.
"""

import heapq
import sys

# ------------------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------------------

UNITS = {"F": 1e15, "PF": 1e3, "FF": 1.0, "OHM": 1.0, "KOHM": 1e3}


def plain(name):
    return name.replace("\\", "")


def read_nets(path, wanted):
    """Returns {net: (resistors, grounds, couplings)} for the wanted nets."""
    names = {}
    cap_scale = res_scale = None
    found = {}
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*C_UNIT":
                cap_scale = float(words[1]) * UNITS[words[2].upper()]
            elif key == "*R_UNIT":
                res_scale = float(words[1]) * UNITS[words[2].upper()]
            elif key == "*NAME_MAP":
                section = "map"
            elif key == "*D_NET":
                section = None
                name = plain(names.get(words[1], words[1]))
                net = name if name in wanted else None
                if net is not None:
                    found[net] = ([], [], [])
            elif net is None:
                if section == "map" and key.startswith("*") and len(words) == 2:
                    names[key] = words[1]
                continue
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*END":
                net = None
                section = None
            elif section in ("*CAP", "*RES"):
                nodes = [node_name(word, names) for word in words[1:-1]]
                value = float(words[-1])
                if section == "*RES" and len(nodes) == 2:
                    found[net][0].append((nodes[0], nodes[1], value * res_scale))
                elif section == "*CAP" and len(nodes) == 1:
                    found[net][1].append((nodes[0], value * cap_scale))
                elif section == "*CAP" and len(nodes) == 2:
                    found[net][2].append((nodes[0], nodes[1], value * cap_scale))
                else:
                    raise ValueError(f"{path}: cannot read '{line.strip()}' of net {net}")
    if cap_scale is None or res_scale is None:
        raise ValueError(f"{path}: no *C_UNIT or *R_UNIT")
    return found


def node_name(word, names):
    """*12:A becomes instance/A, *7:3 becomes net:3."""
    if ":" not in word:
        return plain(names.get(word, word))
    head, tail = word.rsplit(":", 1)
    return plain(names.get(head, head)) + ("/" if tail[0].isalpha() else ":") + tail


# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------


def wire_figures(resistors, grounds, couplings, source, target):
    """Resistance and Elmore delay (ps) from source to target. Couplings
    count as ground, as the timer takes them without crosstalk analysis, and
    loops are cut by the tree of least resistance from the source."""
    graph = {}
    for a, b, ohms in resistors:
        graph.setdefault(a, []).append((b, ohms))
        graph.setdefault(b, []).append((a, ohms))
    if source not in graph or target not in graph:
        return None
    best = {source: 0.0}
    parent = {source: (None, 0.0)}
    queue = [(0.0, source)]
    while queue:
        total, node = heapq.heappop(queue)
        if total > best[node]:
            continue
        for other, ohms in graph[node]:
            if total + ohms < best.get(other, float("inf")):
                best[other] = total + ohms
                parent[other] = (node, ohms)
                heapq.heappush(queue, (total + ohms, other))
    if target not in best:
        return None

    # Capacitance below each node of the tree
    below = {}
    for node, farads in grounds:
        below[node] = below.get(node, 0.0) + farads
    # Either node of a coupling may come first
    for a, b, farads in couplings:
        own = a if a in best else b
        below[own] = below.get(own, 0.0) + farads
    for node in sorted(best, key=best.get, reverse=True):
        up, _ = parent[node]
        if up is not None:
            below[up] = below.get(up, 0.0) + below.get(node, 0.0)

    elmore = 0.0
    node = target
    while parent[node][0] is not None:
        up, ohms = parent[node]
        elmore += ohms * below.get(node, 0.0)
        node = up
    return best[target], elmore / 1000.0


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    lines = [line.split() for line in open(sys.argv[1]) if line.strip()]
    wanted = [(words[0], words[1:3]) for words in lines]
    failed = False
    print(f"{'file':<8} {'net':<40} {'R (ohm)':>9} {'Cg (fF)':>8} {'Cc (fF)':>8} {'res':>5} "
          f"{'R to load':>9} {'Elmore':>7}")
    for argument in sys.argv[2:]:
        label, path = argument.split("=", 1)
        nets = read_nets(path, {name for name, _ in wanted})
        for name, pins in wanted:
            if name not in nets:
                print(f"{label:<8} {name:<40} missing")
                failed = True
                continue
            resistors, grounds, couplings = nets[name]
            total_r = sum(r for _, _, r in resistors)
            ground = sum(c for _, c in grounds)
            coupling = sum(c for _, _, c in couplings)
            to_load = ""
            if len(pins) == 2:
                figures = wire_figures(resistors, grounds, couplings, *pins)
                if figures is None and resistors:
                    print(f"{label:<8} {name:<40} no wire from {pins[0]} to {pins[1]}")
                    failed = True
                    continue
                to_load = "{:9.1f} {:7.2f}".format(*(figures or (0.0, 0.0)))
            print(f"{label:<8} {name:<40} {total_r:9.1f} {ground:8.3f} {coupling:8.3f} "
                  f"{len(resistors):5d} {to_load:>9}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
