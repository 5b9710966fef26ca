# Clock wire length by layer

import argparse
import os
import re
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from check_floorplan import LAYERS, PLATFORM, Failed, index_nets, load_masters, read_def  # noqa: E402

PIN_ACCESS_UM = 1.5
TRUNK_LAYERS = {"fec_engine": ("M5", "M6"), "canberra_fec": ("M6", "M7")}
CLOCK_PORTS = {"fec_engine": ["clk"], "canberra_fec": ["clk", "pclk"]}
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
GATE = re.compile(r"^ICG")
KEYWORDS = {"TAPER", "TAPERRULE", "STYLE", "MASK", "VIRTUAL", "SHAPE"}


# read the via layers of the technology LEF and the DEF
def read_vias(def_text):
    vias = {}
    with open(os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")) as handle:
        lef = handle.read()
    for match in re.finditer(r"^VIA\s+(\S+).*?^END\s+\1", lef, re.S | re.M):
        layers = [name for name in re.findall(r"^\s*LAYER\s+(\S+)\s*;", match.group(0), re.M) if name in LAYERS]
        vias[match.group(1)] = layers
    section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", def_text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            fields = entry.split()
            if len(fields) < 2 or fields[0] != "-":
                continue
            named = re.search(r"\+\s+LAYERS\s+(\S+)\s+\S+\s+(\S+)", entry)
            layers = list(named.groups()) if named else sorted(
                set(re.findall(r"\+\s+RECT\s+(\S+)", entry)) & set(LAYERS), key=LAYERS.index)
            vias[fields[1]] = layers
    return vias


# Sum the wire of one net's routing by layer, in um.
def route_lengths(net, routing, vias, scale):
    lengths = {}
    for statement in re.split(r"\bNEW\b", routing):
        tokens = re.findall(r"\(|\)|[^\s()]+", statement)
        if not tokens:
            continue
        layer = tokens.pop(0)
        if layer not in LAYERS:
            raise Failed("net %s: route statement on unknown layer %s" % (net, layer))
        last = None
        k = 0
        while k < len(tokens):
            token = tokens[k]
            if token == "(":
                close = tokens.index(")", k)
                values = tokens[k + 1:close]
                k = close + 1
                if len(values) < 2:
                    raise Failed("net %s: unparsed point %s" % (net, values))
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if last is not None:
                    lengths[layer] = lengths.get(layer, 0.0) + (abs(x - last[0]) + abs(y - last[1])) / scale
                last = (x, y)
            elif token == "RECT":
                close = tokens.index(")", k)
                box = [int(v) for v in tokens[k + 2:close]]
                if len(box) != 4:
                    raise Failed("net %s: unparsed patch" % net)
                lengths[layer] = lengths.get(layer, 0.0) + max(box[2] - box[0], box[3] - box[1]) / scale
                k = close + 1
            elif token in KEYWORDS:
                k += 2 if token in ("TAPERRULE", "STYLE", "MASK", "SHAPE") else 1
            elif token == "TAPER":
                k += 1
            else:
                if token not in vias:
                    raise Failed("net %s: unknown via %s" % (net, token))
                others = [name for name in vias[token] if name != layer]
                if len(others) == 1:
                    layer = others[0]
                elif k + 1 < len(tokens):
                    raise Failed("net %s: via %s does not give the next layer" % (net, token))
                k += 1
    return lengths


# read the routing of the named nets
def read_routes(def_text, names, vias, scale):
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", def_text, re.S | re.M)
    if not section:
        raise Failed("the DEF has no NETS section")
    routes = {}
    for entry in section.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head or head.group(1) not in names:
            continue
        net = head.group(1)
        wiring = re.split(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\s", entry)
        lengths = {}
        for routing in wiring[1:]:
            routing = re.split(r"\+\s+(?!RECT)[A-Z]+", routing)[0]
            for layer, length in route_lengths(net, routing, vias, scale).items():
                lengths[layer] = lengths.get(layer, 0.0) + length
        routes[net] = lengths
    return routes


# Follow the clock from each port through buffers, inverters and clock gates.
def clock_nets(design, masters, ports):
    loads, _ = index_nets(design, masters)
    kinds = {}
    for port in ports:
        pin = design["pins"].get(port)
        if pin is None or pin["net"] is None:
            raise Failed("no net on clock port %s" % port)
        frontier = [pin["net"]]
        while frontier:
            net = frontier.pop()
            if net in kinds or net is None:
                continue
            following = []
            sinks = 0
            for inst, load_pin in loads.get(net, []):
                master = design["components"][inst]["master"]
                if BUFFER.match(master) and load_pin == "A":
                    following.append(design["outputs"].get((inst, "Y")))
                elif GATE.match(master) and load_pin == "CLK":
                    following.append(design["outputs"].get((inst, "GCLK")))
                    sinks += 1
                else:
                    sinks += 1
            if not following and not sinks:
                raise Failed("clock net %s has no load" % net)
            kinds[net] = "trunk" if following and not sinks else "leaf"
            frontier.extend(following)
    return kinds


def check(level, def_path, masters):
    low, high = TRUNK_LAYERS[level]
    print("clock wire by layer of %s from %s" % (level, def_path))
    if not os.path.exists(def_path):
        raise Failed("missing %s" % def_path)
    with open(def_path) as handle:
        text = handle.read()
    design = read_def(def_path)
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    kinds = clock_nets(design, masters, CLOCK_PORTS[level])
    routes = read_routes(text, set(kinds), read_vias(text), scale)
    unrouted = sorted(net for net in kinds if not routes.get(net))
    marked = set(re.findall(r"^\s*-\s+(\S+)[^;]*?\+\s+USE\s+CLOCK", text, re.M | re.S))

    # print the wire by layer
    used = [layer for layer in LAYERS if any(routes.get(net, {}).get(layer) for net in kinds)]
    print("  %-6s %6s %s" % ("nets", "count", " ".join("%10s" % layer for layer in used)))
    for kind in ("trunk", "leaf"):
        nets = [net for net in kinds if kinds[net] == kind]
        totals = [sum(routes.get(net, {}).get(layer, 0.0) for net in nets) for layer in used]
        print("  %-6s %6d %s" % (kind, len(nets), " ".join("%10.1f" % value for value in totals)))
    print("  lengths in um; %d clock nets traced, %d nets marked USE CLOCK in the DEF" % (len(kinds), len(marked)))

    # judge the trunk layers
    # Reaching a cell pin on M1 from a trunk on its own layers leaves a short
    # stub on the layers between, so each pin of a trunk net may bring
    # PIN_ACCESS_UM of wire below them. Longer runs there are misses.
    loads, _ = index_nets(design, masters)
    misses = []
    on_layers = 0.0
    low_wire = 0.0
    below = LAYERS[:LAYERS.index(low)]
    for net in sorted(net for net in kinds if kinds[net] == "trunk"):
        lengths = routes.get(net, {})
        net_below = sum(lengths.get(layer, 0.0) for layer in below)
        low_wire += net_below
        on_layers += sum(lengths.get(layer, 0.0) for layer in (low, high))
        allowance = PIN_ACCESS_UM * (len(loads.get(net, [])) + 1)
        if net_below > allowance:
            detail = " ".join("%s %.2f" % (layer, lengths[layer]) for layer in LAYERS if lengths.get(layer))
            misses.append((net_below, net, detail + "; pin access allows %.1f" % allowance))
    print("  trunk wire %.1f um on %s-%s and %.1f um below %s, of which pin access may take %.1f um a pin"
          % (on_layers, low, high, low_wire, low, PIN_ACCESS_UM))
    for net_below, net, detail in sorted(misses, reverse=True)[:20]:
        print("  MISS trunk %s has %.2f um below %s (%s)" % (net, net_below, low, detail))
    if len(misses) > 20:
        print("  MISS %d more trunk nets with wire below %s" % (len(misses) - 20, low))
    misses = len(misses)
    for net in unrouted[:20]:
        print("  MISS clock net %s has no routing" % net)
    if len(unrouted) > 20:
        print("  MISS %d more clock nets with no routing" % (len(unrouted) - 20))
    misses += len(unrouted)
    trunks = sum(1 for net in kinds if kinds[net] == "trunk")
    if trunks == 0:
        print("  note: no clock net of %s feeds buffers alone, so no net counts as trunk" % level)
    print("%s clock trunk layers %s: %d trunk nets, %d misses, trunk layers %s-%s"
          % ("PASS" if not misses else "FAIL", level, trunks, misses, low, high))
    return 1 if misses else 0


# Make a small routed DEF with one trunk net, its wire on the given layers.
def write_probe(path, trunk_layers):
    wires = "\n".join("      NEW %s ( %d 0 ) ( %d * )" % (layer, 1000 * k, 1000 * (k + 5))
                      for k, layer in enumerate(trunk_layers))
    text = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN probe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 50 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - root BUFx4_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - leaf BUFx4_ASAP7_75t_R + PLACED ( 5000 0 ) N ;
    - flop DFFHQNx1_ASAP7_75t_R + PLACED ( 9000 0 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( 0 0 ) ( 100 100 ) + PLACED ( 0 0 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( root A ) + USE CLOCK
      + ROUTED M5 ( 0 0 ) ( 1000 * )
      NEW M5 ( 1000 0 ) VIA45 ;
    - trunk ( root Y ) ( leaf A ) + USE CLOCK
      + ROUTED M6 ( 1000 0 ) ( 1000 * )
%s ;
    - leaf_net ( leaf Y ) ( flop CLK ) + USE CLOCK
      + ROUTED M2 ( 5000 0 ) ( 9000 * ) ;
END NETS
END DESIGN
""" % wires
    with open(path, "w") as handle:
        handle.write(text)


def self_test():
    masters = load_masters("fec_engine", os.path.join(ROOT, "build"))
    failures = 0
    with tempfile.TemporaryDirectory() as scratch:
        for name, layers, expected in (("trunk on M5 and M6", ["M5", "M6"], 0),
                                       ("trunk with wire on M3", ["M5", "M3", "M6"], 1)):
            path = os.path.join(scratch, "probe.def")
            write_probe(path, layers)
            print("\nself-test case: %s" % name)
            result = check("fec_engine", path, masters)
            if result != expected:
                print("self-test case %s: exit %d, expected %d" % (name, result, expected))
                failures += 1
    print("self-test: %s" % ("every case as expected" if not failures else "%d cases wrong" % failures))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Clock wire length by layer from a routed DEF")
    parser.add_argument("--level", choices=sorted(TRUNK_LAYERS))
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--build", default=os.path.join(ROOT, "build"))
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    try:
        if args.self_test:
            return self_test()
        if not args.level or not args.def_path:
            parser.error("--level and --def, or --self-test, are needed")
        return check(args.level, args.def_path, load_masters(args.level, args.build))
    except Failed as error:
        print("CANNOT RUN clock trunk layers: %s" % error)
        return 2


if __name__ == "__main__":
    sys.exit(main())
