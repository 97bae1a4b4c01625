"""Instances and connections of one level, from its structural Verilog or its DEF."""

import re

PORT = "PIN"
DECLARATIONS = ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "wand", "wor")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"


class NetlistError(Exception):
    pass


class Netlist:
    def __init__(self, path, top):
        self.path = path
        self.instances = {}
        self.pins = {}
        self.ports = {}
        self.unparsed = []
        self.aliases = {}
        if path.endswith(".def"):
            self.read_def(path, top)
        else:
            self.read_verilog(path, top)

    # nets

    def connect(self, instance, pin, net):
        self.pins.setdefault(instance, {})[pin] = net

    def root(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def nets(self):
        """Net name to its (instance, pin) pairs; ports appear as (PIN, port name)."""
        result = {}
        for instance, pins in self.pins.items():
            for pin, net in pins.items():
                result.setdefault(self.root(net), []).append((instance, pin))
        for port in self.ports:
            result.setdefault(self.root(port), []).append((PORT, port))
        return result

    # structural Verilog

    def read_verilog(self, path, top):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"(?m)(^|[^\\\S])//.*$", r"\1", text)
        module = re.search(r"(?ms)^\s*module\s+%s\b(.*?)^\s*endmodule\b" % re.escape(top), text)
        if not module:
            raise NetlistError("no module %s in %s" % (top, path))
        statements = module.group(1).split(";")
        for statement in statements[1:]:
            self.read_statement(" ".join(statement.split()))

    def read_statement(self, statement):
        if not statement:
            return
        keyword = statement.split()[0]
        if keyword in DECLARATIONS:
            if keyword in ("input", "output", "inout"):
                self.read_ports(keyword, statement)
            return
        if keyword == "assign":
            match = re.fullmatch(r"assign\s+(%s(?:\s*\[\d+\])?)\s*=\s*(%s(?:\s*\[\d+\])?)" % (IDENTIFIER, IDENTIFIER),
                                 statement)
            if not match:
                self.unparsed.append(statement)
                return
            left = net_name(match.group(1))
            right = net_name(match.group(2))
            if left != right:
                self.aliases[left] = right
            return
        match = re.fullmatch(r"(%s)\s+(?:#\s*\(.*?\)\s*)?(%s)\s*\((.*)\)" % (IDENTIFIER, IDENTIFIER), statement)
        if not match:
            self.unparsed.append(statement)
            return
        master = net_name(match.group(1))
        instance = net_name(match.group(2))
        self.instances[instance] = master
        self.pins.setdefault(instance, {})
        body = match.group(3).strip()
        if not body:
            return
        for connection in split_connections(body):
            found = re.fullmatch(r"\.(\w+)\s*\((.*)\)", connection.strip())
            if not found:
                self.unparsed.append(statement)
                return
            pin = found.group(1)
            value = found.group(2).strip()
            if value.startswith("{"):
                # bus pins of macros; a net that reaches one counts as a load under the bus pin's name
                for index, part in enumerate(value.strip("{}").split(",")):
                    if part.strip():
                        self.connect(instance, "%s{%d}" % (pin, index), net_name(part))
            elif value:
                self.connect(instance, pin, net_name(value))

    def read_ports(self, direction, statement):
        match = re.fullmatch(r"\w+\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+)", statement)
        if not match:
            self.unparsed.append(statement)
            return
        names = [net_name(name) for name in match.group(3).split(",")]
        for name in names:
            if match.group(1) is None:
                self.ports[name] = direction
                continue
            high, low = int(match.group(1)), int(match.group(2))
            for bit in range(min(high, low), max(high, low) + 1):
                self.ports["%s[%d]" % (name, bit)] = direction

    # DEF

    def read_def(self, path, top):
        with open(path) as handle:
            text = handle.read()
        design = re.search(r"(?m)^\s*DESIGN\s+(\S+)\s*;", text)
        if not design or design.group(1) != top:
            raise NetlistError("%s holds design %s, not %s" % (path, design.group(1) if design else "none", top))
        components = def_section(text, "COMPONENTS")
        nets = def_section(text, "NETS")
        pins = def_section(text, "PINS")
        if components is None or nets is None or pins is None:
            raise NetlistError("%s lacks a COMPONENTS, PINS or NETS section" % path)
        for statement in components.split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] != "-" or len(words) < 3:
                self.unparsed.append(" ".join(words[:6]))
                continue
            self.instances[words[1].replace("\\", "")] = words[2]
        for statement in pins.split(";"):
            words = statement.split()
            if not words:
                continue
            direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
            if words[0] != "-" or not direction:
                self.unparsed.append(" ".join(words[:6]))
                continue
            self.ports[words[1].replace("\\", "")] = direction.group(1).lower()
        for statement in nets.split(";"):
            words = statement.split(None, 2)
            if not words:
                continue
            if words[0] != "-" or len(words) < 2:
                self.unparsed.append(" ".join(words[:6]))
                continue
            net = words[1].replace("\\", "")
            connections = statement.split(" + ", 1)[0]
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
                instance = instance.replace("\\", "")
                pin = pin.replace("\\", "")
                if instance == PORT:
                    if pin != net:
                        self.aliases[pin] = net
                else:
                    self.connect(instance, pin, net)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return re.sub(r"\s+", "", text)


def split_connections(body):
    parts = []
    depth = 0
    current = []
    for character in body:
        if character in "({":
            depth += 1
        elif character in ")}":
            depth -= 1
        if character == "," and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(character)
    parts.append("".join(current))
    return parts


def def_section(text, name):
    match = re.search(r"(?ms)^\s*%s\s+\d+\s*;(.*?)^\s*END\s+%s\b" % (name, name), text)
    return match.group(1) if match else None
