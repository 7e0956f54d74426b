#!/usr/bin/env python3
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.\-\[\]!\']+|[{}():;,]')


def fail(message):
    print(f"FAIL liberty models: {message}")
    sys.exit(1)


# PARSER
# A group is (name, arguments, attributes, subgroups); attribute values keep
# their quotes stripped.
def parse(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def group():
        nonlocal position
        name = tokens[position]
        position += 1
        arguments = []
        if tokens[position] != "(":
            raise ValueError(f"expected ( after {name}")
        position += 1
        while tokens[position] != ")":
            if tokens[position] != ",":
                arguments.append(tokens[position].strip('"'))
            position += 1
        position += 1
        if tokens[position] == ";":
            position += 1
            return (name, arguments, {}, []), False
        if tokens[position] != "{":
            raise ValueError(f"expected {{ after {name}")
        position += 1
        attributes, children = {}, []
        while tokens[position] != "}":
            if tokens[position + 1] == ":":
                key = tokens[position]
                value = tokens[position + 2].strip('"')
                attributes[key] = value
                position += 3
                if tokens[position] == ";":
                    position += 1
            else:
                child, is_group = group()
                if is_group:
                    children.append(child)
        position += 1
        return (name, arguments, attributes, children), True

    library, _ = group()
    return library


# EXPRESSIONS
# Liberty writes NOT as a leading ! or a trailing ', AND as * or &, OR as + or |.
def verilog_expression(expression):
    parts = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[()!'*&+|^]", expression)
    out = []
    openings = []
    for part in parts:
        if part == "(":
            openings.append(len(out))
            out.append("(")
        elif part == ")":
            start = openings.pop()
            out.append(")")
            last_group = start
        elif part == "'":
            if out[-1] == ")":
                out.insert(last_group, "~")
            else:
                out.insert(len(out) - 1, "~")
        elif part == "!":
            out.append("~")
        elif part in ("*", "&"):
            out.append(" & ")
        elif part in ("+", "|"):
            out.append(" | ")
        elif part == "^":
            out.append(" ^ ")
        elif part in ("0", "1"):
            out.append("1'b" + part)
        else:
            out.append(part)
    if openings:
        raise ValueError(f"unbalanced {expression}")
    return "".join(out)


# MODELS
# Edges are taken on the pins themselves. An edge on a derived wire would give
# every instance a trigger of its own, which makes the build of a large
# netlist very slow.
def edge_event(expression, active):
    match = re.fullmatch(r"\s*(!?)\s*([A-Za-z_][A-Za-z0-9_]*)\s*('?)\s*", expression)
    if not match:
        raise ValueError(f"no single pin in {expression}")
    negated = bool(match.group(1)) != bool(match.group(3))
    opposite = "negedge" if active == "posedge" else "posedge"
    return f"{opposite if negated else active} {match.group(2)}"


def cell_model(cell):
    _, (name,), attributes, children = cell
    pins = [child for child in children if child[0] == "pin"]
    storage = [child for child in children if child[0] in ("ff", "latch")]
    lines = []
    ports = [pin[1][0] for pin in pins if pin[2].get("direction") != "internal"]
    lines.append(f"module {name} ({', '.join(ports)});")
    for pin in pins:
        direction = pin[2].get("direction")
        if direction in ("input", "output", "inout"):
            lines.append(f"  {direction} {pin[1][0]};")

    if "clock_gating_integrated_cell" in attributes:
        clock = next(p[1][0] for p in pins if p[2].get("clock_gate_clock_pin") == "true")
        enables = [p[1][0] for p in pins
                   if p[2].get("clock_gate_enable_pin") == "true" or p[2].get("clock_gate_test_pin") == "true"]
        output = next(p[1][0] for p in pins if p[2].get("clock_gate_out_pin") == "true")
        lines.append("  reg enable_latch;")
        lines.append("  always_latch begin")
        lines.append(f"    if (!{clock}) enable_latch = {' | '.join(enables)};")
        lines.append("  end")
        lines.append(f"  assign {output} = {clock} & enable_latch;")
        lines.append("endmodule")
        return lines

    for group_name, (state, state_negated), group_attributes, _ in storage:
        lines.append(f"  reg {state};")
        lines.append(f"  wire {state_negated} = ~{state};")
        clear = group_attributes.get("clear")
        preset = group_attributes.get("preset")
        both = "1'b1" if group_attributes.get("clear_preset_var1") == "H" else "1'b0"
        if group_name == "ff":
            events = [edge_event(group_attributes["clocked_on"], "posedge")]
            events += [edge_event(clear, "posedge")] if clear else []
            events += [edge_event(preset, "posedge")] if preset else []
            lines.append(f"  always @({' or '.join(events)}) begin")
            assign = "<="
            final = verilog_expression(group_attributes["next_state"])
        else:
            lines.append("  always_latch begin")
            assign = "="
            final = None
        branches = []
        if clear and preset:
            branches.append((f"({verilog_expression(clear)}) && ({verilog_expression(preset)})", both))
        if clear:
            branches.append((verilog_expression(clear), "1'b0"))
        if preset:
            branches.append((verilog_expression(preset), "1'b1"))
        keyword = "if"
        for condition, value in branches:
            lines.append(f"    {keyword} ({condition}) {state} {assign} {value};")
            keyword = "else if"
        if group_name == "ff":
            lines.append(f"    {'else ' if branches else ''}{state} {assign} {final};")
        else:
            enable = verilog_expression(group_attributes["enable"])
            data = verilog_expression(group_attributes["data_in"])
            lines.append(f"    {keyword} ({enable}) {state} {assign} {data};")
        lines.append("  end")

    for pin in pins:
        if pin[2].get("direction") == "output" and "function" in pin[2]:
            lines.append(f"  assign {pin[1][0]} = {verilog_expression(pin[2]['function'])};")
    lines.append("endmodule")
    return lines


def main():
    if len(sys.argv) != 3:
        fail("usage: liberty_models.py LIBERTY OUTPUT")
    try:
        with open(sys.argv[1]) as source:
            library = parse(source.read())
    except (OSError, ValueError, IndexError) as error:
        fail(f"cannot read {sys.argv[1]} ({error})")
    cells = [child for child in library[3] if child[0] == "cell"]
    if not cells:
        fail(f"no cell in {sys.argv[1]}")
    lines = ["`timescale 1ns/1ps", "/* verilator lint_off UNUSEDSIGNAL */"]
    for cell in cells:
        try:
            lines += cell_model(cell)
        except (KeyError, ValueError, StopIteration, IndexError) as error:
            fail(f"cannot model {cell[1][0]} ({error!r})")
        lines.append("")
    with open(sys.argv[2], "w") as out:
        out.write("\n".join(lines))
    print(f"{len(cells)} cell models in {sys.argv[2]}")


if __name__ == "__main__":
    main()
