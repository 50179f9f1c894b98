#!/usr/bin/env python3
"""Dauntless-DFT sensor pin IR drop check"""

import argparse
import csv
import math
import re
import sys
import tomllib

SENSOR_LIMIT = 1.5
NOMINAL_SUPPLY = 0.7
COLUMNS = ("Instance", "Layer", "X location", "Y location", "Voltage")


class CheckError(Exception):
    pass


def read_lef_pins(path, master):
    # Take the macro's size and the shapes of its supply pins
    text = re.sub(r"#.*", "", open(path).read())
    found = re.search(rf"^\s*MACRO\s+{master}\b(.*?)^\s*END\s+{master}\b", text, re.S | re.M)
    if not found:
        raise CheckError(f"{path} has no macro {master}")
    body = found.group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.S | re.M):
        use = re.search(r"USE\s+(\w+)", pin)
        if not use or use.group(1) not in ("POWER", "GROUND"):
            continue
        shapes = []
        layer = None
        for line in pin.splitlines():
            word = line.split()
            if word[:1] == ["LAYER"]:
                layer = word[1]
            elif word[:1] == ["RECT"] and layer:
                shapes.append((layer, [float(value) for value in word[1:5]]))
        pins[name] = {"use": use.group(1), "shapes": shapes}
    if not size or not pins:
        raise CheckError(f"{path} gives no size or no supply pins for {master}")
    return (float(size.group(1)), float(size.group(2))), pins


def read_def(path, master, pins):
    # Find the placed instance of the master and the supply nets of its pins, reading the file line by line
    dbu = None
    found = []
    terms = {}
    section = None
    net = None
    pattern = re.compile(rf"^\s*-\s+(\S+)\s+{master}\s.*\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    with open(path) as stream:
        for line in stream:
            if dbu is None:
                units = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if units:
                    dbu = int(units.group(1))
            heading = re.match(r"(COMPONENTS|SPECIALNETS|END)\b", line)
            if heading:
                section = heading.group(1)
                continue
            if section == "COMPONENTS":
                placed = pattern.match(line)
                if placed:
                    found.append(placed.groups())
            elif section == "SPECIALNETS":
                start = re.match(r"\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1)
                if net:
                    head = line.split("+")[0].split(";")[0]
                    for component, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                        terms.setdefault((component.replace("\\", ""), pin), net)
                    if "+" in line or ";" in line:
                        net = None
    if dbu is None:
        raise CheckError(f"{path} states no distance units")
    if len(found) != 1:
        raise CheckError(f"{path} holds {len(found)} placed instances of {master}, one wanted")
    name, x, y, orient = found[0]
    name = name.replace("\\", "")
    nets = {}
    for pin in pins:
        nets[pin] = terms.get((name, pin)) or terms.get(("*", pin))
        if not nets[pin]:
            raise CheckError(f"{path} puts the pin {pin} of {name} on no supply net")
    return name, int(x) / dbu, int(y) / dbu, orient, nets


def place_box(box, size, origin, orient):
    # Turn a LEF rectangle into die coordinates, as DEF places a macro by the corner of its turned outline
    width, height = size
    corners = [(box[0], box[1]), (box[2], box[3])]
    turns = {
        "N": lambda x, y: (x, y),
        "S": lambda x, y: (width - x, height - y),
        "FN": lambda x, y: (width - x, y),
        "FS": lambda x, y: (x, height - y),
        "W": lambda x, y: (height - y, x),
        "E": lambda x, y: (y, width - x),
        "FW": lambda x, y: (y, x),
        "FE": lambda x, y: (height - y, width - x),
    }
    if orient not in turns:
        raise CheckError(f"unknown orientation {orient}")
    points = [turns[orient](x, y) for x, y in corners]
    xs = sorted(point[0] for point in points)
    ys = sorted(point[1] for point in points)
    return [origin[0] + xs[0], origin[1] + ys[0], origin[0] + xs[1], origin[1] + ys[1]]


def layer_level(name):
    found = re.fullmatch(r"M(\d+)", name or "")
    return int(found.group(1)) if found else None


def stated_supply(folder, config):
    # Take the supply that the solver states in its log, else the configuration's, else the nominal one
    try:
        text = open(f"{folder}/VDD.log").read()
    except OSError:
        text = ""
    found = re.search(r"Supply voltage\s*:\s*([\d.eE+-]+)\s*V", text)
    if found:
        return float(found.group(1)), f"{folder}/VDD.log"
    volts = config.get("power", {}).get("volts", {}).get("VDD")
    if volts is not None:
        return float(volts), "the sign-off configuration"
    return NOMINAL_SUPPLY, "the nominal supply"


def worst_at_pin(path, net, use, supply, shapes, instance):
    # Scan the voltage file for nodes on the pin shapes, or on lower metal inside them
    # The solver writes a node for each supply pin of each instance, at the pin's centre, so the sensor's own
    # row is the node on its pin, and that row must lie on the pin. Any other node inside a pin rectangle, on the
    # pin's layer or below it, counts as well. Coordinates are compared within 0.5 nm to absorb the file's rounding.
    epsilon = 0.0005
    worst = None
    rows = 0
    highest = -math.inf
    try:
        stream = open(path, newline="")
    except OSError as error:
        raise CheckError(f"{net}: cannot read {path} ({error.strerror})")
    with stream:
        reader = csv.DictReader(stream)
        header = [column.strip() for column in reader.fieldnames or []]
        if any(column not in header for column in COLUMNS):
            raise CheckError(f"{net}: {path} lacks the columns {', '.join(COLUMNS)}")
        reader.fieldnames = header
        for row in reader:
            rows += 1
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                volts = float(row["Voltage"])
            except (TypeError, ValueError):
                raise CheckError(f"{net}: row {rows} of {path} does not parse")
            if not all(math.isfinite(value) for value in (x, y, volts)):
                raise CheckError(f"{net}: row {rows} of {path} holds a value that is not finite")
            highest = max(highest, volts)
            level = layer_level(row["Layer"].strip())
            named = (row["Instance"] or "").replace("\\", "").strip() == instance
            under = [box for layer, box in shapes
                     if box[0] - epsilon <= x <= box[2] + epsilon and box[1] - epsilon <= y <= box[3] + epsilon]
            if named and not under:
                raise CheckError(f"{net}: {path} puts {instance} at ({x:g}, {y:g}), off its pin in the DEF, "
                                 "so the two come from different layouts")
            on_pin = named or any(level is not None and layer_level(layer) is not None and level <= layer_level(layer)
                                  and box in under for layer, box in shapes)
            if not on_pin:
                continue
            drop = supply - volts if use == "POWER" else volts
            if worst is None or drop > worst[0]:
                worst = (drop, row["Layer"].strip(), x, y)
    if rows == 0:
        raise CheckError(f"{net}: {path} holds no rows")
    if use == "POWER" and highest > 1.001 * supply:
        raise CheckError(f"{net}: a node of {path} is at {highest:.4f} V, above the {supply} V supply")
    if worst is None:
        raise CheckError(f"{net}: no node of {path} lies on the sensor's pin")
    return worst, rows


def main():
    parser = argparse.ArgumentParser(description="Holds the static IR drop at the sensor's supply pins to its limit.")
    parser.add_argument("--ir", default="build/signoff/dauntless/ir", help="folder of the sign-off run's voltage files")
    parser.add_argument("--def", dest="def_file", default="build/flow/6_final.def")
    parser.add_argument("--lef", default="views/thermal_droop_sensor.lef")
    parser.add_argument("--master", default="thermal_droop_sensor")
    parser.add_argument("--signoff", default="signoff/dauntless.toml")
    args = parser.parse_args()

    passed = failed = 0
    try:
        # Find the supply
        config = tomllib.load(open(args.signoff, "rb"))
        supply, source = stated_supply(args.ir, config)
        limit = SENSOR_LIMIT / 100 * supply
        print(f"check_ir: supply {supply:g} V from {source}, limit {SENSOR_LIMIT}% ({1000 * limit:.1f} mV) at the sensor's pins",
              flush=True)

        # Place the sensor's supply pins
        size, pins = read_lef_pins(args.lef, args.master)
        instance, x, y, orient, nets = read_def(args.def_file, args.master, pins)
        print(f"check_ir: {instance} at ({x:g}, {y:g}) {orient} in {args.def_file}, "
              + ", ".join(f"{pin} on {net}" for pin, net in sorted(nets.items())), flush=True)
    except (CheckError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"check_ir: {error}: FAIL")
        print("0 passed, 1 failed")
        return 1

    for name, pin in sorted(pins.items()):
        net = nets[name]
        shapes = [(layer, place_box(box, size, (x, y), orient)) for layer, box in pin["shapes"]]
        path = f"{args.ir}/{net}.voltage.csv"
        try:
            (drop, layer, node_x, node_y), rows = worst_at_pin(path, net, pin["use"], supply, shapes, instance)
        except CheckError as error:
            print(f"check_ir: {error}: FAIL", flush=True)
            failed += 1
            continue
        share = 100 * drop / supply
        good = share <= SENSOR_LIMIT
        passed += good
        failed += not good
        print(f"check_ir: {net}: {1000 * drop:.2f} mV ({share:.3f}%) at {layer} ({node_x:g}, {node_y:g}) of {rows} nodes, "
              f"at most {SENSOR_LIMIT}%: {'ok' if good else 'FAIL'}", flush=True)

    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
