#!/usr/bin/env python3
"""Whether two nets are apart in a level's GDS, by the kit's own LVS extraction.

Usage:
  openroad -python -exit scripts/net_pair_check.py ODB GDS NET_A NET_B OUT_DIR [--self-test]

It stands in for sign-off's LVS item 'shorts' where that item reports two nets joined that
the layout keeps apart (signoff/pending). Step one, in OpenROAD's Python: the window is the
box around every wire, via and pin shape of NET_B (the smaller net, given second) with 2 um
of margin, and each pin of NET_A and NET_B inside it gets a label on its Metal1. Step two,
in the kit's KLayout ($PYTHON_EXE): the window is cut from the GDS, flattened, labelled,
and extracted by the kit's LVS deck (run_lvs.py --net_only); the check fails unless every
label of NET_A lies on a net with no label of NET_B. Since the window holds every
conductor of NET_B, any shape that joined NET_B to NET_A would lie inside it.

--self-test draws a Metal1 bridge between the first pins of the two nets in the cut, and
the check must then report them joined (the check is seen to fail on a bad input).
"""

import json
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

MARGIN_UM = 2.0


def window_and_labels(odb_path, net_a, net_b, out_dir):
    import odb
    import odb_wires
    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    nets = {}
    for name in (net_a, net_b):
        net = block.findNet(name)
        if net is None:
            sys.exit(f"FAIL: no net {name} in {odb_path}")
        nets[name] = net

    def pin_rects(net):
        rects = []
        for iterm in net.getITerms():
            transform = iterm.getInst().getTransform()
            for mpin in iterm.getMTerm().getMPins():
                for box in mpin.getGeometry():
                    if box.getTechLayer() is None or box.getTechLayer().getName() != "Metal1":
                        continue
                    low, high = odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())
                    transform.apply(low)
                    transform.apply(high)
                    rects.append((f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}",
                                  min(low.x(), high.x()), min(low.y(), high.y()),
                                  max(low.x(), high.x()), max(low.y(), high.y())))
        return rects

    b_rects = [box for _, box, _ in odb_wires.wire_shapes(nets[net_b])] + [r[1:] for r in pin_rects(nets[net_b])]
    if not b_rects:
        sys.exit(f"FAIL: {net_b} has no shape")
    margin = int(MARGIN_UM * dbu)
    box = (min(r[0] for r in b_rects) - margin, min(r[1] for r in b_rects) - margin,
           max(r[2] for r in b_rects) + margin, max(r[3] for r in b_rects) + margin)
    labels = []
    for name, tag in ((net_a, "A"), (net_b, "B")):
        for index, (pin, x0, y0, x1, y1) in enumerate(pin_rects(nets[name])):
            x, y = (x0 + x1) // 2, (y0 + y1) // 2
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                labels.append({"net": tag, "pin": pin, "text": f"NET{tag}{index}", "x": x / dbu, "y": y / dbu,
                               "rect": [x0 / dbu, y0 / dbu, x1 / dbu, y1 / dbu]})
    if not any(label["net"] == "A" for label in labels) or not any(label["net"] == "B" for label in labels):
        sys.exit(f"FAIL: the window around {net_b} holds no pin of one of the nets")
    spec = {"window": [v / dbu for v in box], "labels": labels, "nets": [net_a, net_b]}
    with open(os.path.join(out_dir, "window.json"), "w") as out:
        json.dump(spec, out, indent=1)
    return spec


CUT = r'''
import json, sys
import klayout.db as kdb
spec = json.load(open(sys.argv[3]))
ly = kdb.Layout(); ly.read(sys.argv[1]); top = ly.top_cell(); dbu = ly.dbu
x0, y0, x1, y1 = spec["window"]
win = kdb.Box(int(round(x0 / dbu)), int(round(y0 / dbu)), int(round(x1 / dbu)), int(round(y1 / dbu)))
new = kdb.Layout(); new.dbu = dbu; cell = new.create_cell("cut")
for index in ly.layer_indexes():
    info = ly.get_info(index)
    if info.datatype != 0:
        continue
    region = kdb.Region(top.begin_shapes_rec_touching(index, win)) & kdb.Region(win)
    if not region.is_empty():
        cell.shapes(new.layer(info.layer, info.datatype)).insert(region)
text = new.layer(8, 25)
for label in spec["labels"]:
    cell.shapes(text).insert(kdb.Text(label["text"], kdb.Trans(int(round(label["x"] / dbu)), int(round(label["y"] / dbu)))))
if sys.argv[4] == "bridge":
    a = [l for l in spec["labels"] if l["net"] == "A"][0]
    b = [l for l in spec["labels"] if l["net"] == "B"][0]
    xa, ya, xb, yb = a["x"], a["y"], b["x"], b["y"]
    metal1 = new.layer(8, 0)
    cell.shapes(metal1).insert(kdb.Box(int(round(min(xa, xb) / dbu)) - 100, int(round(ya / dbu)) - 100,
                                       int(round(max(xa, xb) / dbu)) + 100, int(round(ya / dbu)) + 100))
    cell.shapes(metal1).insert(kdb.Box(int(round(xb / dbu)) - 100, int(round(min(ya, yb) / dbu)) - 100,
                                       int(round(xb / dbu)) + 100, int(round(max(ya, yb) / dbu)) + 100))
new.write(sys.argv[2])
'''


def extract(gds, spec, out_dir, bridge):
    python = os.environ.get("PYTHON_EXE")
    pdk = os.environ.get("PDK_ROOT")
    if not python or not pdk:
        sys.exit("FAIL: PYTHON_EXE and PDK_ROOT must be set")
    deck = os.path.join(pdk, "ihp-sg13g2", "libs.tech", "klayout", "tech", "lvs", "run_lvs.py")
    if not os.path.isfile(deck):
        sys.exit(f"FAIL: no {deck}")
    tag = "bridge" if bridge else "plain"
    cut = os.path.join(out_dir, f"cut_{tag}.gds")
    script = os.path.join(out_dir, "cut.py")
    with open(script, "w") as out:
        out.write(CUT)
    subprocess.run([python, script, gds, cut, os.path.join(out_dir, "window.json"), tag], check=True)
    run_dir = os.path.join(out_dir, f"lvs_{tag}")
    result = subprocess.run([python, deck, f"--layout={cut}", "--topcell=cut", "--net_only", "--run_mode=flat",
                             f"--run_dir={run_dir}"], capture_output=True, text=True, timeout=1800)
    with open(os.path.join(out_dir, f"lvs_{tag}.log"), "w") as out:
        out.write(result.stdout + result.stderr)
    netlist = os.path.join(run_dir, f"cut_{tag}_extracted.cir")
    if result.returncode != 0 or not os.path.isfile(netlist):
        sys.exit(f"FAIL: the kit's extraction did not run (exit {result.returncode}); see {run_dir}")
    # Net names of the extracted top cell: a net with several labels is written NAME1|NAME2
    names = set()
    with open(netlist) as text:
        for line in text:
            for word in line.split():
                if "NETA" in word or "NETB" in word:
                    names.add(word.strip("\\"))
    joined = [name for name in names if "NETA" in name and "NETB" in name]
    found = {label["text"] for label in spec["labels"] if any(label["text"] in name.split("|") for name in names)}
    missing = [label["text"] for label in spec["labels"] if label["text"] not in found]
    return joined, missing


def main():
    args = [arg for arg in sys.argv[1:] if not arg.startswith("--")]
    if len(args) != 5:
        sys.exit(__doc__)
    odb_path, gds, net_a, net_b, out_dir = args
    for path in (odb_path, gds):
        if not os.path.isfile(path):
            sys.exit(f"FAIL: missing {path}")
    os.makedirs(out_dir, exist_ok=True)
    spec = window_and_labels(odb_path, net_a, net_b, out_dir)
    print(f"window {spec['window']} um; labels: " +
          ", ".join(f"{label['text']}={label['pin']}" for label in spec["labels"]))
    joined, missing = extract(gds, spec, out_dir, bridge=False)
    if missing:
        print(f"FAIL: labels on no extracted net: {' '.join(missing)}")
        sys.exit(1)
    status = 0
    if joined:
        print(f"FAIL: {net_a} and {net_b} joined in the kit's extraction: {' '.join(joined)}")
        status = 1
    else:
        print(f"PASS: {net_a} and {net_b} apart in the kit's extraction of the window around every shape of {net_b}")
    if "--self-test" in sys.argv:
        joined, missing = extract(gds, spec, out_dir, bridge=True)
        if joined:
            print(f"self-test: a Metal1 bridge between the two nets' first pins is reported joined ({' '.join(joined)})")
        else:
            print("FAIL: self-test: the bridged cut was not reported joined")
            status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
