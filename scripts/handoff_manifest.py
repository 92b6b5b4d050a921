"""Write the hand-off manifest: every view file, the make target and run behind it, and the commit."""

import argparse
import datetime
import hashlib
import json
import pathlib
import subprocess
import sys

# (pattern under the level's folder, make target that wrote it, what it was written from)
ORIGINS = {
    "jet_tile": [
        ("gds/*.gds", "tile-route", "the flow's GDS of the routed tile ({build}/orfs/results/asap7/jet_tile/base/6_final.gds)"),
        ("def/*.def", "tile-route", "the routed tile's DEF, which sign-off reads ({signed})", "def"),
        ("lef/*.lef", "tile-views", "the routed tile's abstract ({build}/views)"),
        ("lib/*.lib", "tile-views", "the routed tile, one corner a session, the flow's extraction, no drivers ({build}/views)"),
        ("netlist/*.v", "handoff", "the routed tile's database (6_final.odb)"),
        ("spef/*.spef", "tile-signoff", None),
        ("sdc/*.sdc", "handoff", "constraints/jet_tile.sdc on 6_final.odb with sign-off's extraction"),
        ("spares/*.csv", "handoff", "the spare groups of the routed tile's DEF (scripts/spare_list.py)", "spares"),
    ],
    "jet_builder": [
        ("gds/*.gds", "{stage}", "the merge of {what} top, the routed tile and the kit's cells ({build}/orfs/results/asap7/jet_builder/{variant}/6_final.gds)"),
        ("def/*.def", "top-final", "{what} DEF, which sign-off reads ({signed})", "def"),
        ("lef/*.lef", "handoff", "{what} database ({variant}/6_final.odb)"),
        ("lib/*.lib", "handoff", "{variant}/6_final.odb with sign-off's extraction and the tile's views, one corner a session, no drivers, the register files' typical view at every corner"),
        ("netlist/*.v", "handoff", "{what} database ({variant}/6_final.odb)"),
        ("spef/*.spef", "", None),
        ("sdc/*.sdc", "handoff", "constraints/jet_builder.sdc on {variant}/6_final.odb with sign-off's extraction"),
        ("spares/*.csv", "handoff", "{spares} (scripts/spare_list.py)", "spares"),
    ],
}

# Views that only some releases hand over: the spare lists where the layouts hold spare cells,
# and the DEF from release 2.0
RELEASES = {"spares": ("1.3", "2.0"), "def": ("2.0",)}

# Stage that writes each final database
STAGES = {"base": ("tile-route", "the routed tile's", "tile-signoff"),
          "eco": ("top-eco", "the timing ECO's", "top-signoff"),
          "number": ("eco-layout", "the event number ECO's", "eco-signoff"),
          "metal": ("metal-layout", "the metal-only ECO's", "metal-signoff")}

# The derivative signs off and hands over the top's own final layout, with no ECO stage.
TOP_BASE = ("top-gds", "the flow's final", "top-signoff")


def stages(name, variant):
    if name == "jet_builder" and variant == "base":
        return TOP_BASE
    return STAGES[variant]


def spare_source(variant, what):
    if variant == "metal":
        return f"the spare groups of {what} DEF and what the change made of those it used"
    return f"the spare groups of {what} DEF, none used"


def git(*args):
    return subprocess.run(["git", *args], capture_output=True, text=True, check=True).stdout.rstrip("\n")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def spef_origin(path, found, name, build, signoff, variant):
    """Which extraction a hand-off SPEF is: sign-off's where it exists, else the flow's own."""
    corner = path.stem.rsplit("_", 1)[1]
    own = pathlib.Path(signoff) / "parasitics" / f"{corner}.spef"
    flow = pathlib.Path(build) / "orfs/results/asap7" / name / variant / "6_final.spef"
    scope = ", the top's own nets" if name == "jet_builder" else ""
    stage, _, signoff_stage = stages(name, variant)
    if own.exists() and digest(own) == found:
        return signoff_stage, f"sign-off's extraction ({own}{scope})"
    if flow.exists() and digest(flow) == found:
        if name == "jet_tile":
            stage = "tile-route"
        elif variant == "base":
            stage = "top-final"
        return stage, f"the flow's own extraction, no sign-off extraction found ({flow}{scope})"
    return "handoff", "an extraction that matches neither sign-off's nor the flow's"


def verdict(signoff):
    report = pathlib.Path(signoff) / "report.json"
    if not report.exists():
        return "no sign-off report"
    data = json.loads(report.read_text())
    stamp = datetime.datetime.fromtimestamp(report.stat().st_mtime, datetime.timezone.utc)
    return f"SIGNOFF {data.get('verdict', '?')} ({report}, {stamp:%Y-%m-%d %H:%M} UTC)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--release", required=True)
    parser.add_argument("--period", type=float, required=True, help="the grade's clk period in ps")
    parser.add_argument("--level", action="append", required=True, help="NAME=BUILD,SIGNOFF,RUN,VARIANT,SIGNED_DEF")
    args = parser.parse_args()
    out = pathlib.Path(args.out)

    commit = git("rev-parse", "--short=12", "HEAD")
    changed = git("status", "--porcelain", "--untracked-files=no")
    lines = [f"Tolentino-JET release {args.release}: hand-off views", "",
             f"speed grade {1e3 / args.period:.2f} GHz, clk period {args.period:g} ps at SS", f"commit {commit}"]
    if changed:
        lines.append("working tree differs from it in: " + ", ".join(line[3:] for line in changed.splitlines()))
    lines.append("")

    faults = []
    for entry in args.level:
        name, fields = entry.split("=", 1)
        build, signoff, run, variant, signed = fields.split(",")
        stage, what, _ = stages(name, variant)
        database = pathlib.Path(build) / "orfs/results/asap7" / name / variant / "6_final.odb"
        stamp = "missing"
        if database.exists():
            stamp = f"{datetime.datetime.fromtimestamp(database.stat().st_mtime, datetime.timezone.utc):%Y-%m-%d %H:%M} UTC"
        lines += [f"{name}: run {run}, database {database} ({stamp})", f"  sign-off: {verdict(signoff)}"]

        # A sign-off run of another layout must not lend its extraction to this one
        signed = pathlib.Path(signed)
        report = pathlib.Path(signoff) / "report.json"
        read_final = signed.exists() and report.exists() and digest(signed) in report.read_text()
        lines.append(f"  sign-off read {signed}: {'yes' if read_final else 'no'}")
        listed = set()
        for pattern, target, source, *only in ORIGINS[name]:
            target = target.format(stage=stage)
            files = sorted((out / name).glob(pattern))
            if only and args.release not in RELEASES[only[0]]:
                if files:
                    faults.append(f"{name}/{pattern}: release {args.release} has no {only[0]}")
                continue
            if not files:
                faults.append(f"{name}/{pattern}: no file")
            digests = set()
            for path in files:
                listed.add(path)
                size = path.stat().st_size
                found = digest(path)
                digests.add(found)
                lines.append(f"  {path.relative_to(out)}  {size} bytes  sha256 {found[:16]}")
                if source is None:
                    target, source_text = spef_origin(path, found, name, build, signoff, variant)
                    if target.endswith("signoff") and not read_final:
                        faults.append(f"{path.relative_to(out)}: sign-off's extraction of another layout than {signed}")
                else:
                    source_text = source.format(build=build, signoff=signoff, variant=variant, stage=stage, what=what,
                                                spares=spare_source(variant, what), signed=signed)
                if pattern.startswith("def") and (not signed.exists() or digest(signed) != found):
                    faults.append(f"{path.relative_to(out)}: not the DEF {signed}")
                lines.append(f"      make {target}, run {run}, from {source_text}")
            if pattern.startswith("spef") and len(files) > 1 and len(digests) == 1:
                lines.append("      the corners' files are one extraction: sign-off extracts once and times every corner on it")
        for path in sorted((out / name).rglob("*")):
            if path.is_file() and path not in listed:
                faults.append(f"{path.relative_to(out)}: not listed")
        lines.append("")

    lines.append("make handoff writes or copies every file here, and none of them is committed.")
    (out / "MANIFEST.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    for fault in faults:
        print(f"MANIFEST FAIL {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
