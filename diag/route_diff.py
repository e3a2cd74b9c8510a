"""Which nets a revision's routing changed, read from diag/route_dump.tcl dumps.

  route_diff.py outside BASE REVISION
      Nets whose wires differ between the base and the revision although
      the revision's ECO list does not hold them. The list is built as
      flow/rmc_top_eco/eco.tcl builds it: the m_axis_* port nets, the
      tready buffers' output nets and every net of a cell that was added,
      resized or moved. For each such net: its type, whether its guides
      changed, the shapes removed and added, their box in um, and the
      distance from its new shapes to the nearest wire of a listed net.

  route_diff.py iterations BASE NETS_FILE FIRST [NEXT ...]
      For each net named in NETS_FILE, the first of the dumps FIRST, NEXT,
      ... (the router's state after each iteration, in order) in which its
      wires differ from the base's, and whether they differ from the one
      before.

  route_diff.py markers REPORT NETS_FILE
      The router's markers (detailed_route -output_drc) that name a net of
      NETS_FILE among their sources, one line each, and their count by
      rule and layer.
"""
import collections
import math
import sys


def load(path):
    cells, nets = {}, {}
    net = None
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        if kind == "dbu":
            continue
        if kind == "cell" and len(fields) == 11:
            cells[fields[1]] = (fields[2], fields[3], tuple(fields[4:7]), tuple(map(int, fields[7:11])))
        elif kind == "net" and len(fields) == 4:
            net = {"sig": fields[2], "ports": int(fields[3]), "pins": [], "w": [], "g": []}
            # The database escapes brackets in some names; the dumps are
            # compared by the plain name
            nets[fields[1].replace("\\", "")] = net
        elif kind == "i" and len(fields) == 3 and net is not None:
            net["pins"].append((fields[1], fields[2]))
        elif kind in ("w", "g") and len(fields) == 6 and net is not None:
            net[kind].append((fields[1],) + tuple(map(int, fields[2:6])))
        else:
            sys.exit(f"{path}:{number}: unreadable line: {line.rstrip()}")
    if not nets:
        sys.exit(f"{path}: no nets")
    return cells, nets


def eco_list(base_cells, cells, nets):
    changed = {name for name, cell in cells.items()
               if cell[1] not in ("CORE_SPACER", "CORE_WELLTAP", "BLOCK")
               and (name not in base_cells or base_cells[name][:3] != cell[:3])}
    listed = set()
    for name, net in nets.items():
        if net["ports"] and name.startswith("m_axis"):
            listed.add(name)
        for inst, pin in net["pins"]:
            if (inst.startswith("eco_buffer_") and pin == "Y") or inst in changed:
                listed.add(name)
    return listed


def outside(base_path, revision_path):
    base_cells, base_nets = load(base_path)
    cells, nets = load(revision_path)
    listed = eco_list(base_cells, cells, nets)
    rerouted = [n for n in nets if n in base_nets and sorted(nets[n]["w"]) != sorted(base_nets[n]["w"])]
    found = [n for n in rerouted if n not in listed]
    print(f"ECO list {len(listed)} nets; {len(rerouted)} nets rerouted, {len(found)} of them not on the list")
    step = 20000
    buckets = collections.defaultdict(list)
    for name in listed:
        for shape in nets[name]["w"]:
            for bx in range(shape[1] // step, shape[3] // step + 1):
                for by in range(shape[2] // step, shape[4] // step + 1):
                    buckets[(bx, by)].append((name, shape))

    def nearest(shape):
        best = (math.inf, None)
        cx, cy = (shape[1] + shape[3]) // 2 // step, (shape[2] + shape[4]) // 2 // step
        for ring in range(0, 30):
            for bx in range(cx - ring, cx + ring + 1):
                for by in range(cy - ring, cy + ring + 1):
                    if max(abs(bx - cx), abs(by - cy)) != ring:
                        continue
                    for name, other in buckets.get((bx, by), ()):
                        dx = max(other[1] - shape[3], shape[1] - other[3], 0)
                        dy = max(other[2] - shape[4], shape[2] - other[4], 0)
                        best = min(best, (math.hypot(dx, dy), name))
            if best[0] < ring * step:
                break
        return best

    for name in sorted(found, key=lambda n: (nets[n]["sig"], n)):
        before, after = collections.Counter(base_nets[name]["w"]), collections.Counter(nets[name]["w"])
        gone, added = list((before - after).elements()), list((after - before).elements())
        moved = gone + added
        box = (min(s[1] for s in moved), min(s[2] for s in moved), max(s[3] for s in moved), max(s[4] for s in moved))
        layers = ",".join(sorted({s[0].split(":")[0] for s in moved}))
        guides = "same" if sorted(base_nets[name]["g"]) == sorted(nets[name]["g"]) else "changed"
        distance, neighbour = min((nearest(s) for s in added), default=(math.inf, None))
        print(f"{name} {nets[name]['sig']} guides {guides}, shapes -{len(gone)} +{len(added)} on {layers}, "
              f"box {' '.join(f'{v / 1000:.1f}' for v in box)} um, "
              f"{distance / 1000:.2f} um from the listed net {neighbour}")


def iterations(base_path, names_path, dumps):
    base_nets = load(base_path)[1]
    names = [line.strip() for line in open(names_path) if line.strip()]
    states = [(path, load(path)[1]) for path in dumps]
    for name in names:
        if name not in base_nets:
            sys.exit(f"{name}: no such net in {base_path}")
        history = []
        previous = sorted(base_nets[name]["w"])
        for path, nets in states:
            wires = sorted(nets[name]["w"])
            history.append("changed" if wires != previous else "same")
            previous = wires
        first = next((index for index, word in enumerate(history) if word == "changed"), None)
        where = f"first changed after iteration {first}" if first is not None else "never changed"
        print(f"{name:32s} {where}; by iteration: {' '.join(history)}")


def markers(report_path, names_path):
    names = {line.strip().replace("\\", "") for line in open(names_path) if line.strip()}
    found = []
    marker = None
    for number, line in enumerate(open(report_path), 1):
        text = line.strip()
        if text.startswith("violation type:"):
            marker = {"type": text.split(":", 1)[1].strip()}
            found.append(marker)
        elif text.startswith("srcs:") and marker is not None:
            marker["srcs"] = [src.split(":", 1)[1].replace("\\", "") for src in text.split()[1:]]
        elif text.startswith("bbox =") and marker is not None:
            parts = text.replace("(", " ").replace(")", " ").replace(",", " ").split()
            marker["box"] = " ".join(parts[2:4] + parts[5:7])
            marker["layer"] = parts[-1]
        elif text:
            sys.exit(f"{report_path}:{number}: unreadable line: {text}")
    if any("srcs" not in m or "box" not in m for m in found):
        sys.exit(f"{report_path}: a marker without sources or box")
    hits = [m for m in found if names & set(m["srcs"])]
    print(f"{len(found)} markers, {len(hits)} of them on the named nets")
    for m in hits:
        print(f"  {m['type']} {m['layer']} ({m['box']}) {' '.join(m['srcs'])}")
    for (kind, layer), count in sorted(collections.Counter((m["type"], m["layer"]) for m in hits).items()):
        print(f"  {count:4d} {kind} on {layer}")


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "outside":
        outside(sys.argv[2], sys.argv[3])
    elif len(sys.argv) >= 5 and sys.argv[1] == "iterations":
        iterations(sys.argv[2], sys.argv[3], sys.argv[4:])
    elif len(sys.argv) == 4 and sys.argv[1] == "markers":
        markers(sys.argv[2], sys.argv[3])
    else:
        sys.exit(__doc__)
