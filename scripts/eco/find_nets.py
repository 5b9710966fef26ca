# Base nets by function

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import time


def progress(message):
    print("find_nets: %s" % message, file=sys.stderr, flush=True)


class QueryError(Exception):
    pass


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# read pin directions from LEF
def read_lefs(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro and len(words) > 1:
                    pin = words[1]
                    directions[macro][pin] = "INOUT"
                elif words[0] == "DIRECTION" and macro and pin and len(words) > 1:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = pin = None
    return directions


STATEMENT = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.\s*(\\\S+|[A-Za-z_]\w*)\s*\(\s*(\{[^}]*\}|\\\S+\s*|[^()\s]*)\s*\)")
DECLARATION = re.compile(r"\s*(input|output|inout|wire)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)


# flat routed netlist
class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.directions = directions
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.pins = {}
        self.read(path)

    def read(self, path):
        with open(path) as verilog:
            text = verilog.read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        modules = len(re.findall(r"^\s*module\b", text, re.M))
        if modules != 1:
            raise QueryError("%s holds %d modules, and a flat netlist of one is needed" % (path, modules))
        for statement in text.split(";"):
            words = statement.split(None, 1)
            if not words or words[0] in ("module", "endmodule"):
                continue
            if words[0] == "assign":
                raise QueryError("%s: assign statements are not read: %s" % (path, statement.strip()))
            declaration = DECLARATION.match(statement)
            if declaration and words[0] in ("input", "output", "inout", "wire"):
                self.declare(declaration)
                continue
            instance = STATEMENT.match(statement)
            if not instance:
                raise QueryError("%s: unparsed statement: %s" % (path, " ".join(statement.split())[:120]))
            self.place(unescape(instance.group(1)), unescape(instance.group(2)), instance.group(3))

    def declare(self, declaration):
        kind, high, low, names = declaration.groups()
        for name in (unescape(word) for word in re.split(r"\s*,\s*", names.strip()) if word.strip()):
            if high is not None:
                self.ranges[name] = (int(high), int(low))
            if kind != "wire":
                bits = [name] if high is None else ["%s[%d]" % (name, bit) for bit in self.bits(name)]
                for bit in bits:
                    self.ports[bit] = kind

    def bits(self, name):
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return range(high, low + step, step)

    def place(self, master, name, body):
        if name in self.instances:
            raise QueryError("%s: instance %s is declared twice" % (self.path, name))
        if CONNECTION.sub("", body).strip(", \n\t"):
            raise QueryError("%s: unparsed connection of %s: %s" % (self.path, name, " ".join(body.split())[:120]))
        connections = {}
        for pin, value in CONNECTION.findall(body):
            pin = unescape(pin)
            value = value.strip()
            if value.startswith("{"):
                nets = [unescape(word) for word in value[1:-1].split(",")]
                for index, net in enumerate(nets):
                    connections["%s[%d]" % (pin, len(nets) - 1 - index)] = net
            elif value and unescape(value) in self.ranges:
                nets = ["%s[%d]" % (unescape(value), bit) for bit in self.bits(unescape(value))]
                for index, net in enumerate(nets):
                    connections["%s[%d]" % (pin, len(nets) - 1 - index)] = net
            elif value:
                connections[pin] = unescape(value)
        for pin, net in list(connections.items()):
            if re.match(r"\d+'[bhd]", net):
                del connections[pin]
            else:
                self.pins.setdefault(net, []).append((name, pin))
        self.instances[name] = (master, connections)

    def direction(self, instance, pin):
        master = self.instances[instance][0]
        if master not in self.directions:
            raise QueryError("no LEF was given for %s, the master of %s" % (master, instance))
        if pin not in self.directions[master]:
            raise QueryError("%s (%s) has no pin %s" % (instance, master, pin))
        return self.directions[master][pin]

    def drivers(self, net):
        found = [(instance, pin) for instance, pin in self.pins.get(net, [])
                 if self.direction(instance, pin) == "OUTPUT"]
        if self.ports.get(net) == "input":
            found.append((None, net))
        return found

    def readers(self, net):
        return [(instance, pin) for instance, pin in self.pins.get(net, [])
                if self.direction(instance, pin) == "INPUT"]

    def registers(self):
        for name, (master, connections) in self.instances.items():
            pins = self.directions.get(master, {})
            if "CLK" in pins and ("Q" in pins or "QN" in pins):
                yield name

    def has_net(self, net):
        return net in self.pins or net in self.ports


def listed(names, limit=6):
    names = sorted(names)
    text = ", ".join(names[:limit])
    return text + (", ..." if len(names) > limit else "")


# Look through buffers to and from a net, since the repairs put them in after synthesis and a
# change wants the logic that they copy.
BUFFER = re.compile(r"(BUFx|HB\d)")


# answers to a query file
class Lookup:
    def __init__(self, netlist):
        self.netlist = netlist
        self.values = {}
        self.unanswered = set()

    def resolve(self, word):
        if not word.startswith("@"):
            return word
        if word[1:] in self.unanswered:
            raise QueryError("@%s has no answer" % word[1:])
        if word[1:] not in self.values:
            raise QueryError("@%s is not an earlier answer" % word[1:])
        value = self.values[word[1:]]
        if isinstance(value, list):
            raise QueryError("@%s is a list of spares, not one name" % word[1:])
        return value

    def net(self, word):
        net = self.resolve(word)
        if not self.netlist.has_net(net):
            raise QueryError("the base has no net %s" % net)
        return net

    def instance(self, word):
        name = self.resolve(word)
        if name not in self.netlist.instances:
            raise QueryError("the base has no instance %s" % name)
        return name

    def pin_net(self, instance, pin):
        self.netlist.direction(instance, pin)
        connections = self.netlist.instances[instance][1]
        if pin not in connections:
            raise QueryError("pin %s of %s is on no net" % (pin, instance))
        return connections[pin]

    def one(self, found, noun, nouns, what):
        if not found:
            raise QueryError("no %s %s" % (noun, what))
        if len(found) > 1:
            raise QueryError("%d %s %s, one wanted: %s" % (len(found), nouns, what, listed(found)))
        return found[0]

    def buffer(self, instance):
        return instance is not None and BUFFER.match(self.netlist.instances[instance][0])

    # net and its buffered copies
    def copies(self, net):
        found = [net]
        for copy in found:
            for instance, pin in self.netlist.readers(copy):
                if self.buffer(instance):
                    found += [value for output, value in self.netlist.instances[instance][1].items()
                              if self.netlist.direction(instance, output) == "OUTPUT"]
        return found

    # logic cells reading a net
    def readers(self, net, via):
        return {instance for copy in self.copies(net) for instance, pin in self.netlist.readers(copy)
                if not self.buffer(instance) and via in (None, pin)}

    def registers(self, test):
        return sorted(instance for instance in self.netlist.registers() if test(instance))

    def register(self, found, what, words):
        instance = self.one(found, "register", "registers", what)
        return self.pin_net(instance, words[1]) if len(words) == 2 else instance

    def answer(self, kind, words):
        options = {}
        for word in [word for word in words if re.match(r"(via|master)=", word)]:
            key, value = word.split("=", 1)
            options[key] = value
            words.remove(word)

        if kind == "pin" and len(words) == 2:
            return self.pin_net(self.instance(words[0]), words[1])

        if kind == "register" and len(words) in (1, 2):
            name = self.resolve(words[0])
            found = self.registers(lambda instance: instance == name or instance.startswith(name + "$"))
            return self.register(found, name, words)

        if kind == "match" and len(words) in (1, 2):
            try:
                pattern = re.compile(words[0])
            except re.error as error:
                raise QueryError("bad pattern %s: %s" % (words[0], error))
            return self.register(self.registers(pattern.search), "matching %s" % words[0], words)

        if kind == "driver" and len(words) == 1:
            net = self.net(words[0])
            while True:
                drivers = [instance or "port %s" % pin for instance, pin in self.netlist.drivers(net)]
                instance = self.one(drivers, "driver", "drivers", "of %s" % net)
                if instance not in self.netlist.instances:
                    raise QueryError("%s is driven by its input port" % net)
                if not self.buffer(instance):
                    return instance
                net = self.pin_net(instance, "A")

        if kind in ("reader", "output") and words:
            nets = [self.net(word) for word in words]
            found = None
            for net in nets:
                readers = self.readers(net, options.get("via"))
                found = readers if found is None else found & readers
            if "master" in options:
                found = {instance for instance in found
                         if fnmatch.fnmatchcase(self.netlist.instances[instance][0], options["master"])}
            what = "reading %s" % " and ".join(nets)
            if "via" in options:
                what += " on pin %s" % options["via"]
            if "master" in options:
                what += " of master %s" % options["master"]
            instance = self.one(sorted(found), "cell", "cells", what)
            if kind == "reader":
                return instance
            outputs = [net for pin, net in self.netlist.instances[instance][1].items()
                       if self.netlist.direction(instance, pin) == "OUTPUT"]
            return self.one(outputs, "output net", "output nets", "of %s" % instance)

        if kind == "copy" and len(words) == 2:
            net = self.net(words[0])
            instance = self.instance(words[1])
            read = set(self.netlist.instances[instance][1].values())
            found = [copy for copy in self.copies(net) if copy in read]
            return self.one(found, "copy", "copies", "of %s that %s reads" % (net, instance))

        if kind == "spares" and len(words) == 1:
            group = self.resolve(words[0])
            found = sorted(name for name in self.netlist.instances if name.startswith("spare_%s_" % group))
            if not found:
                raise QueryError("the base has no spare of group %s" % group)
            return [(name, self.netlist.instances[name][0]) for name in found]

        raise QueryError("no query %s with %d names" % (kind, len(words)))

    def run(self, path):
        answers = []
        failed = 0
        with open(path) as queries:
            for number, line in enumerate(queries, 1):
                text = line.split("#", 1)[0].strip()
                if not text:
                    continue
                match = re.match(r"(let\s+)?(\w+)\s*=\s*(\w+)\s*(.*)$", text)
                if not match:
                    progress("%s:%d: unparsed query: %s" % (path, number, text))
                    failed += 1
                    continue
                step, label, kind, rest = match.groups()
                try:
                    if label in self.values or label in self.unanswered:
                        raise QueryError("%s is asked twice" % label)
                    value = self.answer(kind, rest.split())
                except QueryError as error:
                    progress("%s:%d: %s: %s" % (path, number, label, error))
                    self.unanswered.add(label)
                    failed += 1
                    continue
                self.values[label] = value
                if step:
                    continue
                for item in value if isinstance(value, list) else [(value, None)]:
                    answers.append((label,) + item)
        return answers, failed


# compare a change list with the answers
def compare(changes_path, answers):
    created = set()
    taken = []
    with open(changes_path) as changes:
        for line in changes:
            words = line.split("#", 1)[0].split()
            if words[:1] == ["net"]:
                created.update(words[1:])
            elif words[:1] in (["use"], ["cut"], ["join"]):
                names = [words[1]] + words[3:4]
                taken += [name for name in names if name not in created and name not in taken]
    answered = {name for label, name, master in answers}
    spares = {name for label, name, master in answers if master}
    missing = [name for name in taken if name not in answered]
    unused = sorted(name for label, name, master in answers if not master and name not in taken)
    progress("%s takes %d base names, %d of them spares" % (changes_path, len(taken),
                                                            len([name for name in taken if name in spares])))
    for name in missing:
        progress("the change list takes %s, which no query answers" % name)
    for name in unused:
        progress("the answer %s is not in the change list" % name)
    return 1 if missing or unused else 0


def look_up(netlist_path, lef_paths, query_path, out_path, changes_path):
    started = time.time()
    netlist = Netlist(netlist_path, read_lefs(lef_paths))
    progress("read %s: %d instances, %d nets in %.1f s" % (netlist_path, len(netlist.instances),
                                                         len(netlist.pins), time.time() - started))
    answers, failed = Lookup(netlist).run(query_path)
    if failed:
        progress("FAIL %d queries of %s unanswered" % (failed, query_path))
        return 1
    text = "".join(" ".join(word for word in answer if word) + "\n" for answer in answers)
    sys.stdout.write(text)
    if out_path:
        with open(out_path, "w") as out:
            out.write(text)
        progress("wrote %d answers to %s" % (len(answers), out_path))
    if changes_path and compare(changes_path, answers):
        progress("FAIL %s does not hold the answers for this base" % changes_path)
        return 1
    if changes_path:
        progress("%s holds the answers for this base and no other base name" % changes_path)
    return 0


SELFTEST_PINS = {
    "BUFx2_ASAP7_75t_R": {"A": "INPUT", "Y": "OUTPUT"},
    "INVx1_ASAP7_75t_R": {"A": "INPUT", "Y": "OUTPUT"},
    "NAND2x1_ASAP7_75t_R": {"A": "INPUT", "B": "INPUT", "Y": "OUTPUT"},
    "SDFHx1_ASAP7_75t_R": {"CLK": "INPUT", "D": "INPUT", "SE": "INPUT", "SI": "INPUT", "QN": "OUTPUT"},
    "TIELOx1_ASAP7_75t_R": {"L": "OUTPUT"},
}

SELFTEST_NETLIST = """module probe (clk, in, out);
 input clk;
 input [1:0] in;
 output out;
 wire _001_;
 wire _002_;
 wire net7;
 wire net8;
 wire spare_g01_tie_lo;
 SDFHx1_ASAP7_75t_R \\u_regs.state[0]$_DFF_P_  (.CLK(clk), .D(in[0]), .QN(_001_), .SE(1'b0), .SI(1'b0));
 SDFHx1_ASAP7_75t_R \\u_regs.state[1]$_DFF_P_  (.CLK(clk), .D(in[1]), .QN(_002_), .SE(1'b0), .SI(1'b0));
 BUFx2_ASAP7_75t_R rebuffer8 (.A(_001_),
    .Y(net8));
 INVx1_ASAP7_75t_R _010_ (.A(net8), .Y(net7));
 NAND2x1_ASAP7_75t_R _011_ (.A(net7), .B(_002_), .Y(out));
 TIELOx1_ASAP7_75t_R spare_g01_tie_lo_0 (.L(spare_g01_tie_lo));
 INVx1_ASAP7_75t_R spare_g01_inv_0 (.A(spare_g01_tie_lo));
 NAND2x1_ASAP7_75t_R spare_g01_nand2_0 (.A(spare_g01_tie_lo), .B(spare_g01_tie_lo));
endmodule
"""

SELFTEST_GOOD = """state_0_n = register u_regs.state[0] QN
let inverter = reader @state_0_n
state_0 = pin @inverter Y
state_0_copy = copy @state_0_n @inverter
gate = driver out
state_1 = match state\\[1\\]
let state_1_n = pin @state_1 QN
both_high_n = output @state_0 @state_1_n master=NAND2*
group = spares g01
"""

SELFTEST_ANSWERS = """state_0_n _001_
state_0 net7
state_0_copy net8
gate _011_
state_1 u_regs.state[1]$_DFF_P_
both_high_n out
group spare_g01_inv_0 INVx1_ASAP7_75t_R
group spare_g01_nand2_0 NAND2x1_ASAP7_75t_R
group spare_g01_tie_lo_0 TIELOx1_ASAP7_75t_R
"""

SELFTEST_BAD = [
    ("instance", "next = pin _099_ A", "the base has no instance _099_"),
    ("pin", "next = pin _010_ B", "_010_ (INVx1_ASAP7_75t_R) has no pin B"),
    ("register", "next = register u_regs.state[2] QN", "no register u_regs.state[2]"),
    ("net", "next = reader _077_", "the base has no net _077_"),
    ("ambiguous", "state_n = match u_regs\\.state QN", "2 registers matching u_regs\\.state"),
]


def run_queries(work, name, queries):
    paths = [os.path.join(work, file) for file in ("probe.v", "probe.lef", name + ".query")]
    with open(paths[2], "w") as out:
        out.write(queries)
    result = subprocess.run([sys.executable, os.path.abspath(__file__), "--netlist", paths[0], "--lef", paths[1],
                             "--queries", paths[2]], capture_output=True, text=True)
    return result.returncode, result.stdout, result.stderr


# run on a tiny netlist
def self_test(work):
    os.makedirs(work, exist_ok=True)
    with open(os.path.join(work, "probe.v"), "w") as out:
        out.write(SELFTEST_NETLIST)
    with open(os.path.join(work, "probe.lef"), "w") as out:
        for master, pins in SELFTEST_PINS.items():
            out.write("MACRO %s\n" % master)
            for pin, direction in pins.items():
                out.write("  PIN %s\n    DIRECTION %s ;\n  END %s\n" % (pin, direction, pin))
            out.write("END %s\n" % master)
    progress("self-test: tiny netlist and LEF in %s" % work)

    # good queries
    status, answers, errors = run_queries(work, "good", SELFTEST_GOOD)
    good = status == 0 and answers == SELFTEST_ANSWERS
    progress("self-test good: exit %d, %d answers, %s" % (status, len(answers.splitlines()),
                                                         "as expected" if good else "NOT AS EXPECTED"))
    if not good:
        print(answers + errors, file=sys.stderr)
    failed = 0 if good else 1

    # bad queries, each after the good ones
    for name, query, message in SELFTEST_BAD:
        status, answers, errors = run_queries(work, name, SELFTEST_GOOD + query + "\n")
        good = status == 1 and message in errors
        failed += 0 if good else 1
        progress("self-test %s: exit %d, %s: %s" % (name, status, "as expected" if good else "NOT AS EXPECTED",
                                                   next((line for line in errors.splitlines() if message in line),
                                                        errors.strip())))
    cases = len(SELFTEST_BAD) + 1
    progress("%s self-test: %d of %d cases as expected" % ("PASS" if not failed else "FAIL", cases - failed, cases))
    return 1 if failed else 0


QUERIES = """A query file holds one query a line, 'NAME = KIND WORDS', or 'let NAME = KIND WORDS' for a step
whose answer is not printed. @NAME in WORDS stands for an earlier answer.

  pin INSTANCE PIN             net on a pin of an instance
  register RTL_NAME [PIN]      register whose instance is RTL_NAME or RTL_NAME$..., or the net on its pin
  match REGEX [PIN]            the one register whose instance name holds REGEX, or the net on its pin
  driver NET                   instance driving the net, behind any buffers
  reader NET... [via=PIN] [master=GLOB]
                               the one cell reading every net, past any buffers
  output NET... [via=PIN] [master=GLOB]
                               net on the output of that cell
  copy NET INSTANCE            the net or buffered copy of it that the instance reads
  spares GROUP                 spare cells spare_GROUP_* with their masters
"""


def main():
    parser = argparse.ArgumentParser(description="Find base nets by function for a change list", epilog=QUERIES,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", help="the base layout's routed Verilog")
    parser.add_argument("--lef", nargs="+", default=[], help="LEFs of every master, for pin directions")
    parser.add_argument("--queries", help="query file")
    parser.add_argument("--out", help="answers, one name a line")
    parser.add_argument("--changes", help="change list that should take exactly the answers")
    parser.add_argument("--self-test", metavar="WORK", help="run on a tiny netlist written in WORK")
    args = parser.parse_args()
    if args.self_test:
        return self_test(args.self_test)
    if not (args.netlist and args.queries and args.lef):
        parser.error("--netlist, --lef and --queries are needed")
    try:
        return look_up(args.netlist, args.lef, args.queries, args.out, args.changes)
    except (QueryError, OSError) as error:
        progress("FAIL %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
