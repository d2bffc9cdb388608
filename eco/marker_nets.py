# Which nets of signoff's routing markers changed their wiring between databases.
# Run under OpenROAD's Python, once for each database:
#   MARKERS=build/signoff/eco/routing/violations.txt DB=X.odb OUT=X.wires openroad -python -no_splash -exit eco/marker_nets.py
# It writes one line a net of the markers: the name, the wire length in database units, a digest of the
# decoded wire (points and vias in order) and the number of those entries. Then compare two or three of
# those files with
#   python3 eco/marker_nets.py --compare MARKERS base.wires patched.wires [final.wires]
# which prints each marker with a flag for each net: E when its wiring differs between the first two files
# (the functional ECO's route), R when it differs between the second and third (the later repair stages).
import hashlib
import os
import re
import sys

marker_line = re.compile(r"(.*): (\S+) and (\S+) at (\S+) (\S+) um$")


def markers(path):
    rows = []
    for line in open(path):
        line = line.rstrip("\n")
        if not line.strip():
            continue
        match = marker_line.match(line)
        if not match:
            sys.exit(f"marker_nets: unparsed line in {path}: {line}")
        rows.append(match.groups())
    if not rows:
        sys.exit(f"marker_nets: no marker in {path}")
    return rows


def dump():
    import odb
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.readDb(os.environ["DB"])
    nets = {net.getName().replace("\\", ""): net for net in design.getBlock().getNets()}
    names = sorted({name for row in markers(os.environ["MARKERS"]) for name in row[1:3]})
    with open(os.environ["OUT"], "w") as out:
        for name in names:
            net = nets.get(name.replace("\\", ""))
            if net is None:
                sys.exit(f"marker_nets: net {name} is not in {os.environ['DB']}")
            wire = net.getWire()
            if wire is None:
                out.write(f"{name} 0 nowire 0\n")
                continue
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            entries = []
            while True:
                op = decoder.next()
                if op == odb.dbWireDecoder.END_DECODE:
                    break
                if op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                    entries.append(tuple(decoder.getPoint()))
                elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
                    entries.append(("via", decoder.getLayer().getName()))
                elif op == odb.dbWireDecoder.PATH:
                    entries.append(("path", decoder.getLayer().getName()))
            digest = hashlib.md5(repr(entries).encode()).hexdigest()[:12]
            out.write(f"{name} {wire.getLength()} {digest} {len(entries)}\n")


def compare(marker_path, files):
    tables = []
    for path in files:
        table = {}
        for line in open(path):
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"marker_nets: unparsed line in {path}: {line.rstrip()}")
            table[fields[0]] = fields[1:]
        tables.append(table)
    counts = {}
    for rule, first, second, x, y in markers(marker_path):
        flags = []
        for name in (first, second):
            for table in tables:
                if name not in table:
                    sys.exit(f"marker_nets: net {name} is missing from a wire file")
            flag = "E" if tables[0][name] != tables[1][name] else "-"
            if len(tables) > 2:
                flag += "R" if tables[1][name] != tables[2][name] else "-"
            flags.append(flag)
        print(f"{rule} at {x} {y}: {first} {flags[0]}, {second} {flags[1]}")
        key = " and ".join(sorted(flags))
        counts[key] = counts.get(key, 0) + 1
    for key, count in sorted(counts.items()):
        print(f"{count} markers between nets flagged {key}")


if len(sys.argv) > 1 and sys.argv[1] == "--compare":
    if len(sys.argv) not in (5, 6):
        sys.exit("usage: marker_nets.py --compare MARKERS FIRST SECOND [THIRD]")
    compare(sys.argv[2], sys.argv[3:])
else:
    dump()
