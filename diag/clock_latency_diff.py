"""Clock arrivals of the revision against its base (diag/clock_latency.tcl
tables, one corner each): for each named net the largest change at its
loads, and for the register and partition clock pins the spread of changes.

usage: clock_latency_diff.py BASE_TABLE REVISION_TABLE NETS_FILE
"""
import sys


def load(path):
    rows = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 6:
            sys.exit(f"{path}:{number}: not a row of six fields: {line.rstrip()}")
        kind, name, pin, clock, early, late = fields
        rows[(kind, name, pin, clock)] = (float(early), float(late))
    if not rows:
        sys.exit(f"{path}: no rows")
    return rows


base, revision = load(sys.argv[1]), load(sys.argv[2])
nets = [line.strip() for line in open(sys.argv[3]) if line.strip()]
if set(base) != set(revision):
    only = sorted(set(base) ^ set(revision))
    sys.exit(f"the tables time different pins, first {only[0]}")


def change(key):
    (b_early, b_late), (r_early, r_late) = base[key], revision[key]
    return r_early - b_early, r_late - b_late


print(f"{'net':34s} {'loads':>5s} {'clock':8s} {'early':>8s} {'late':>8s}  (largest change at a load; own: less the driver's, ps)")
for net in nets:
    keys = [key for key in base if key[0] == "net" and key[1] == net]
    if not keys:
        print(f"{net:34s} {'-':>5s} no clock arrival at its loads")
        continue
    for clock in sorted({key[3] for key in keys}):
        deltas = [change(key) for key in keys if key[3] == clock]
        early = max((d[0] for d in deltas), key=abs)
        late = max((d[1] for d in deltas), key=abs)
        drivers = [change(key) for key in base if key[0] == "driver" and key[1] == net and key[3] == clock]
        own = ""
        if drivers:
            # The net's own share: its loads' change less its driver's
            own = f"   own {early - drivers[0][0]:+.2f} {late - drivers[0][1]:+.2f}"
        print(f"{net:34s} {len(deltas):5d} {clock:8s} {early:+8.2f} {late:+8.2f}{own}")
for kind in ("register", "partition"):
    for clock in sorted({key[3] for key in base if key[0] == kind}):
        keys = [key for key in base if key[0] == kind and key[3] == clock]
        deltas = [change(key) for key in keys]
        for side, index in (("early", 0), ("late", 1)):
            values = [d[index] for d in deltas]
            moved = sum(1 for v in values if abs(v) >= 0.005)
            print(f"{kind} clock pins of {clock}: {len(values)}, {side}: change min {min(values):+.2f}, "
                  f"max {max(values):+.2f}, mean {sum(values) / len(values):+.3f} ps; {moved} moved by 0.01 ps or more")
