#!/usr/bin/env python3
"""SymbiYosys miter of the frozen tile against a mutant, both flat references of gatesyn.

    s18_mutant_sby.py --gold REF.v --gate REF.v --top TOP --out DIR [--mode prove|bmc]
                      [--depth N] [--engine ENGINE] [--inv FILE]

Both designs take the same inputs, every output is compared in every step, and nothing is
assumed but a clock: clk toggles each step of the global clock, starting low, so that a
register behind a clock gate with the inverted clock loads on the falling edge as in a
zero-delay simulation. Every other input (ring_clk and both resets among them) is free in every
step, scan_en is held at 0, and every register starts at 0 in both designs, as in sign-off's
own mutant proofs. An x of either reference (an out-of-range $shiftx) is read as 0.

With --inv the mutant is cut at its registers. The file names the registers that may differ
('differ NAME'). Every other register of the mutant keeps its flip-flop, asserted equal to the
golden's in every step, while the mutant's logic reads the golden's register instead. While
these assertions hold, the cut mutant runs as the whole one, by induction over the steps, so the
proof covers the real mutant; logic that reads no differing register is merged with the
golden's, which leaves the solver the mutated part. 'assert EXPR' lines add invariants, where
G{name} and M{name} are nets of the golden and of the mutant (a cut register's own output), and
GD{name} and MD{name} the data input of the register driving that net. They are proven with
the rest and never assumed.
"""
import argparse
import pathlib
import re


ICG_MODEL = """// ICGx1_ASAP7_75t_R as its Liberty statetable (latch_posedge_precontrol)
module ICGx1_ASAP7_75t_R(output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  reg iq;
  always @* if (!CLK) iq = ENA | SE;
  assign GCLK = CLK & iq;
endmodule
"""

DFF = re.compile(r"(\\\$dff\s+#\((.*?)\)\s+(\S+)\s+\()(.*?)(\);)", re.S)


def ports(text, top):
    header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not header:
        raise SystemExit(f"s18_mutant_sby: no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    body = text[header.end():]
    result = []
    for name in names:
        decl = re.search(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*%s\s*;" % re.escape(name), body, re.M)
        if not decl:
            raise SystemExit(f"s18_mutant_sby: no declaration of port {name}")
        result.append((decl.group(1), decl.group(2) or "", name))
    return result


def plain(net):
    return net.strip().lstrip("\\").strip()


def escaped(name):
    return name if re.match(r"^[A-Za-z_]\w*$", name) else "\\" + name + " "


def registers(text):
    """The $dff cells of a flat reference: {Q name: (D expression, width)}."""
    found = {}
    for _, params, _, conns, _ in DFF.findall(text):
        width = int(re.search(r"\.WIDTH\(32'd(\d+)\)", params).group(1))
        d = re.search(r"\.D\((.*?)\),\s*\.Q\(", conns, re.S).group(1).strip()
        q = re.search(r"\.Q\((.*?)\)\s*$", conns.strip(), re.S).group(1).strip()
        if not re.match(r"^\\?[\w.\[\]$]+$", q):
            raise SystemExit(f"s18_mutant_sby: a register whose output is no single net: {q}")
        found[plain(q)] = (d, width)
    return found


def net_width(text, name):
    decl = re.search(r"^\s*(?:wire|reg|input|output)\s*(\[(\d+):(\d+)\])?\s*%s\s*;"
                     % re.escape(escaped(name)), text, re.M)
    if not decl:
        raise SystemExit(f"s18_mutant_sby: no net {name}")
    return int(decl.group(2)) - int(decl.group(3)) + 1 if decl.group(1) else 1


def add_ports(text, top, new_ports, body_lines):
    """Adds ports to the header and their lines before endmodule."""
    if not new_ports:
        return text
    header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    text = text[:header.end(1)] + ", " + ", ".join(new_ports) + text[header.end(1):]
    end = text.rindex("endmodule")
    return text[:end] + "".join(body_lines) + text[end:]


def cut(gate, cut_names):
    """Registers in cut_names drive NAME$own, and the net NAME is left to a port."""
    def rewrite(match):
        conns = match.group(4)
        q = re.search(r"\.Q\((.*?)\)\s*$", conns.strip(), re.S).group(1).strip()
        if plain(q) not in cut_names:
            return match.group(0)
        own = escaped(plain(q) + "$own")
        conns = re.sub(r"\.Q\((.*?)\)(\s*)$", lambda m: f".Q({own}){m.group(2)}", conns, flags=re.S)
        return match.group(1) + conns + match.group(5)
    return DFF.sub(rewrite, gate)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gold", required=True)
    parser.add_argument("--gate", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--mode", default="prove")
    parser.add_argument("--depth", type=int, default=20)
    parser.add_argument("--engine", default="abc pdr")
    parser.add_argument("--inv", default=None, help="cut registers and invariants")
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    gold = pathlib.Path(args.gold).read_text()
    gate = pathlib.Path(args.gate).read_text()
    port_list = ports(gold, args.top)
    if port_list != ports(gate, args.top):
        raise SystemExit("s18_mutant_sby: the two designs have different ports")

    # extra ports: (name, width, 'gold' or 'gate' output, or 'cut' input of the mutant)
    extra = []
    cut_pairs = []
    invariants = []
    if args.inv:
        gold_regs = registers(gold)
        gate_regs = registers(gate)
        differ = set()
        for line in pathlib.Path(args.inv).read_text().splitlines():
            line = line.split("//")[0].strip()
            if line.startswith("differ "):
                differ.add(line.split(None, 1)[1].strip())
            elif line.startswith("assert "):
                invariants.append(line.split(None, 1)[1].strip())
        unknown = differ - set(gold_regs) | differ - set(gate_regs)
        if unknown:
            raise SystemExit(f"s18_mutant_sby: no register {sorted(unknown)} in both designs")
        # The reference drops a register that nothing reads, so one design may lack it. Such a
        # register stays uncut and only its own design reads it.
        alone = set(gold_regs) ^ set(gate_regs)
        if alone:
            print(f"s18_mutant_sby: registers of one design only, left uncut: {sorted(alone)}")
        cut_names = (set(gold_regs) & set(gate_regs)) - differ
        gold_lines, gate_lines = [], []
        gold_ports, gate_ports = [], []
        exposed = {}

        def expose(design, expr, width, key):
            if key in exposed:
                return exposed[key]
            port = f"x_{len(exposed)}"
            exposed[key] = port
            if design == "gold":
                gold_ports.append(port)
                gold_lines.append(f"  output [{width - 1}:0] {port};\n  assign {port} = {expr} ;\n")
            else:
                gate_ports.append(port)
                gate_lines.append(f"  output [{width - 1}:0] {port};\n  assign {port} = {expr} ;\n")
            extra.append((port, width, design))
            return port

        for index, name in enumerate(sorted(cut_names)):
            width = gold_regs[name][1]
            g = expose("gold", escaped(name), width, ("gold", "Q", name))
            m = expose("gate", escaped(name + "$own"), width, ("gate", "Q", name))
            c = f"c_{index}"
            gate_ports.append(c)
            gate_lines.append(f"  input [{width - 1}:0] {c};\n  wire [{width - 1}:0] {escaped(name + '$own')};\n"
                              f"  assign {escaped(name)} = {c};\n")
            extra.append((c, width, "cut"))
            cut_pairs.append((c, g, m))

        def ref(design, kind, name):
            if kind == "D":
                regs = gold_regs if design == "gold" else gate_regs
                if name not in regs:
                    raise SystemExit(f"s18_mutant_sby: {name} is no register")
                return expose(design, regs[name][0], regs[name][1], (design, "D", name))
            text = gold if design == "gold" else gate
            net = name + "$own" if design == "gate" and name in cut_names else name
            return expose(design, escaped(net), net_width(text, name), (design, "Q", name))

        def substitute(expr):
            expr = re.sub(r"GD\{(.*?)\}", lambda m: "gold_" + ref("gold", "D", m.group(1)), expr)
            expr = re.sub(r"MD\{(.*?)\}", lambda m: "gate_" + ref("gate", "D", m.group(1)), expr)
            expr = re.sub(r"G\{(.*?)\}", lambda m: "gold_" + ref("gold", "Q", m.group(1)), expr)
            return re.sub(r"M\{(.*?)\}", lambda m: "gate_" + ref("gate", "Q", m.group(1)), expr)
        invariants = [substitute(expr) for expr in invariants]
        gate = cut(gate, cut_names)
        gold = add_ports(gold, args.top, gold_ports, gold_lines)
        gate = add_ports(gate, args.top, gate_ports, gate_lines)
        print(f"s18_mutant_sby: {len(cut_names)} registers cut and asserted equal, {len(differ)} free "
              f"to differ, {len(invariants)} further invariants")

    rename = re.compile(r"^module\s+%s\s*\(" % re.escape(args.top), re.M)
    (out / "gold.v").write_text(rename.sub("module gold(", gold, count=1))
    (out / "gate.v").write_text(rename.sub("module gate(", gate, count=1))
    (out / "icg_model.v").write_text(ICG_MODEL)

    inputs = [name for kind, _, name in port_list if kind == "input" and name != "scan_en"]
    lines = ["// Miter of the golden and the mutant",
             "module miter(" + ", ".join(inputs) + ");"]
    for kind, width, name in port_list:
        if kind == "input" and name != "scan_en":
            lines.append(f"  input {width} {name};")
    for kind, width, name in port_list:
        if kind == "output":
            lines.append(f"  wire {width} gold_{name};")
            lines.append(f"  wire {width} gate_{name};")
    for port, width, kind in extra:
        if kind != "cut":
            lines.append(f"  wire [{width - 1}:0] {kind}_{port};")
    for design in ("gold", "gate"):
        conns = []
        for kind, _, name in port_list:
            if name == "scan_en":
                conns.append(".scan_en(1'b0)")
            elif kind == "input":
                conns.append(f".{name}({name})")
            else:
                conns.append(f".{name}({design}_{name})")
        for port, _, kind in extra:
            if kind == design:
                conns.append(f".{port}({design}_{port})")
        if design == "gate":
            conns += [f".{c}(gold_{g})" for c, g, _ in cut_pairs]
        lines.append(f"  {design} u_{design} (" + ", ".join(conns) + ");")
    lines += [
        "  reg started = 1'b0;",
        "  always @($global_clock) begin",
        "    started <= 1'b1;",
        "    if (!started) assume (!clk);",
        "    else assume (clk == !$past(clk));",
        "  end",
        "  always @* begin",
    ]
    for kind, _, name in port_list:
        if kind == "output":
            lines.append(f"    assert (gold_{name} == gate_{name});")
    for _, g, m in cut_pairs:
        lines.append(f"    assert (gate_{m} == gold_{g});")
    for expr in invariants:
        lines.append(f"    assert ({expr});")
    lines += ["  end", "endmodule", ""]
    (out / "miter.sv").write_text("\n".join(lines))

    sby = f"""[options]
mode {args.mode}
multiclock on
depth {args.depth}

[engines]
{args.engine}

[script]
read_verilog -formal icg_model.v
read_verilog -icells gold.v
read_verilog -icells gate.v
read_verilog -sv -formal miter.sv
hierarchy -top miter
proc
flatten
setundef -zero
setundef -init -zero
opt -full
setundef -undriven -anyseq
opt_clean
stat

[files]
gold.v
gate.v
icg_model.v
miter.sv
"""
    (out / "miter.sby").write_text(sby)


if __name__ == "__main__":
    main()
