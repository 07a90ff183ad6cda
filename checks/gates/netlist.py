#!/usr/bin/env python3

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
VECTOR_BIT = re.compile(r"^(.*)\[(\d+)\]$")


class Netlist:
    def __init__(self, path):
        self.module = None
        self.ports = {}         # direction by port name
        self.port_order = []
        self.vector_ports = set()   # ports declared as vectors in the netlist
        self.cells = {}         # (cell type, net by pin) by instance name
        self.aliases = {}       # right side of each assign by its left side
        self.parse(path)

    def parse(self, path):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S)
        # A bit of an escaped bus net is one name here, like a bit-blasted net
        text = re.sub(r"(\\\S+)\s+\[(\d+)\]", r"\1[\2] ", text)
        tokens = [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]
        statement = []
        for token in tokens:
            if token == ";":
                self.statement(statement)
                statement = []
            elif token == "endmodule":
                statement = []
            else:
                statement.append(token)
        if self.module is None:
            raise ValueError(f"{path}: no module found")

    def statement(self, words):
        if not words:
            return
        head = words[0]
        if head == "module":
            if self.module is not None:
                raise ValueError(f"second module {words[1]}: the netlist must be flat")
            self.module = words[1]
            self.port_order = [word for word in words[3:] if word not in {"(", ")", ","}]
        elif head in ("input", "output", "inout"):
            names = words[1:]
            if names[:1] == ["["]:
                if len(names) < 6 or names[2] != ":" or names[4] != "]":
                    raise ValueError(f"unexpected port declaration {' '.join(words)}")
                msb, lsb = int(names[1]), int(names[3])
                if lsb != 0 or msb < 0:
                    raise ValueError(f"vector port declaration {' '.join(words)} does not count down to 0")
                for name in names[5:]:
                    if name == ",":
                        continue
                    self.vector_ports.add(name)
                    order = self.port_order.index(name)
                    self.port_order[order:order + 1] = [f"{name}[{bit}]" for bit in range(msb, -1, -1)]
                    for bit in range(msb + 1):
                        self.ports[f"{name}[{bit}]"] = head
                return
            for name in names:
                if name != ",":
                    self.ports[name] = head
        elif head == "wire":
            pass
        elif head == "assign":
            if len(words) != 4 or words[2] != "=":
                raise ValueError(f"unexpected assign: {' '.join(words)}")
            self.aliases[words[1]] = words[3]
        else:
            if len(words) < 4 or words[2] != "(" or words[-1] != ")":
                raise ValueError(f"unexpected statement: {' '.join(words[:8])}")
            pins = {}
            body = words[3:-1]
            index = 0
            while index < len(body):
                if body[index] == ",":
                    index += 1
                    continue
                if body[index] != "." or body[index + 2] != "(":
                    raise ValueError(f"instance {words[1]}: connections must be by name")
                pin = body[index + 1]
                if body[index + 3] == ")":
                    index += 4
                    continue
                if body[index + 3] == "{":
                    # Macro bus pins come as concatenations, most significant bit first
                    end = body.index("}", index)
                    nets = [word for word in body[index + 4:end] if word != ","]
                    for bit, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{bit}]"] = net
                    index = end + 1
                    if body[index] != ")":
                        raise ValueError(f"instance {words[1]}, pin {pin}: expression connection")
                    index += 1
                    continue
                if body[index + 4] != ")":
                    raise ValueError(f"instance {words[1]}, pin {pin}: expression connection")
                pins[pin] = body[index + 3]
                index += 5
            self.cells[words[1]] = (head, pins)

    def port_buses(self):
        """Ports grouped into vectors: name -> (direction, [bit indices]) or (direction, None)."""
        buses = {}
        for name in self.port_order:
            match = VECTOR_BIT.match(name)
            base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
            direction = self.ports[name]
            entry = buses.setdefault(base, (direction, []))
            if entry[0] != direction:
                raise ValueError(f"port {base} mixes directions")
            if bit is not None:
                entry[1].append(bit)
        return buses


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def write_wrapper(netlist, gates_module, wrapper_path):
    lines = []
    buses = netlist.port_buses()
    lines.append(f"module {netlist.module} (")
    lines.append(",\n".join(f"  {base}" for base in buses))
    lines.append(");")
    for base, (direction, bits) in buses.items():
        if bits:
            if sorted(bits) != list(range(max(bits) + 1)):
                raise ValueError(f"port {base} has bits {sorted(bits)}, not 0 to {max(bits)}")
            lines.append(f"  {direction} logic [{max(bits)}:0] {base};")
        else:
            lines.append(f"  {direction} logic {base};")
    lines.append(f"  {gates_module} gates (")
    connections = []
    for base in sorted(netlist.vector_ports):
        connections.append(f"    .{base}({base})")
    for name in netlist.port_order:
        match = VECTOR_BIT.match(name)
        if match and match.group(1) in netlist.vector_ports:
            continue
        target = f"{match.group(1)}[{match.group(2)}]" if match else name
        connections.append(f"    .{escape(name)}({target})")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("endmodule")
    with open(wrapper_path, "w") as handle:
        handle.write("// Generated by checks/gates/netlist.py, vector ports around the netlist\n")
        handle.write("\n".join(lines) + "\n")


def write_renamed(netlist, source_path, module, gates_module, out_path):
    # Threshold flavours share the RVT models, which are the only ones the kit ships.
    text = open(source_path).read()

    # Clock tree synthesis can give a buffer the name of a net, which Verilog
    # forbids. The instance is renamed, so that the net keeps its name for the
    # activity file.
    nets = set(netlist.aliases) | set(netlist.ports)
    for _, pins in netlist.cells.values():
        nets.update(pins.values())
    for name in sorted(nets & set(netlist.cells)):
        written = re.escape(name) if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else re.escape(f"\\{name} ")
        renamed = escape(name + "_cell")
        text, count = re.subn(rf"^(\s*\S+\s+){written}(\s*\()", lambda found: found.group(1) + renamed + found.group(2),
                              text, count=1, flags=re.M)
        if count != 1:
            raise ValueError(f"instance {name}, named like a net, not found")
    text, count = re.subn(rf"^module {re.escape(module)}\b", f"module {gates_module}", text, count=1, flags=re.M)
    if count != 1:
        raise ValueError(f"module {module} not found in {source_path}")
    text = re.sub(r"\b([A-Za-z0-9]+)_ASAP7_75t_(?:L|SL)\b", r"\1_ASAP7_75t_R", text)
    with open(out_path, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--gates", required=True, help="netlist with the top renamed and RVT models")
    parser.add_argument("--wrapper", required=True, help="top with vector ports")
    args = parser.parse_args()
    try:
        netlist = Netlist(args.netlist)
        gates_module = netlist.module + "_gates"
        write_renamed(netlist, args.netlist, netlist.module, gates_module, args.gates)
        write_wrapper(netlist, gates_module, args.wrapper)
    except (OSError, ValueError) as error:
        print(f"netlist.py: {error}")
        return 1
    print(f"{netlist.module}: {len(netlist.cells)} instances, {len(netlist.ports)} port bits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
