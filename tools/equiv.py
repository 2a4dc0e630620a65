"""Reticulum-SCS equivalence check"""

import argparse
import gzip
import os
import re
import shutil
import string
import subprocess
import sys
import time
from pathlib import Path

TOOLS = Path(__file__).resolve().parent
LIB_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"

# The libraries that synthesis reads, slow corner, macro last
VTS = ["RVT", "LVT", "SLVT"]
GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]

EXIT_TEXT = {
    0: "equivalent",
    1: "not equivalent",
    2: "no answer",
    3: "netlist refused",
    4: "job, library or reference refused",
    5: "checker could not run",
}


def copy_libraries(lib_out):
    """Unpack the Liberty files beside the inputs and return their paths."""
    lib_out.mkdir(parents=True, exist_ok=True)
    sources = []
    for vt in VTS:
        for group in GROUPS:
            sources += sorted(LIB_DIR.glob(f"asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*"))
    sources.append(LIB_DIR / "fakeram_256x128.lib")
    paths = []
    for source in sources:
        target = lib_out / source.name.removesuffix(".gz")
        if source.suffix == ".gz":
            with gzip.open(source, "rb") as packed, open(target, "wb") as plain:
                shutil.copyfileobj(packed, plain)
        else:
            shutil.copyfile(source, target)
        paths.append(target)
    return paths


# The checker cannot pair a latch that has no partner in the RTL. The scan
# enable's lockup latches are transparent while clk is low and their input is
# held at 0 with scan off, so from the first low phase of clk each equals a
# buffer, which the checker's copy of a stitched netlist gets in its place.
SCAN_ENABLE_LATCH = re.compile(
    r"DLLx1_ASAP7_75t_[RLS]+ (scan_enable_lockup_\d+) \(\.CLK\([^)]*\),\s*\.D\(([^)]*)\),\s*\.Q\(([^)]*)\)\);")


def copy_stitched(source, target):
    """Copy a stitched netlist for the checker, scan-enable latches as buffers."""
    text, count = SCAN_ENABLE_LATCH.subn(
        lambda match: f"BUFx2_ASAP7_75t_R {match.group(1)} (.A({match.group(2)}), .Y({match.group(3)}));",
        source.read_text())
    print(f"equiv: {source} copied with {count} scan-enable lockup latches as buffers")
    if count == 0:
        raise SystemExit("equiv: a stitched netlist without scan-enable lockup latches; is it stitched?")
    target.write_text(text)


def prove_stitched(args):
    """Prove a stitched netlist, reusing the reference and stages of a synthesized run."""
    work = args.out.resolve()
    inputs = work / "in"
    reference = args.reuse.resolve() / "in"
    if not (reference / "ref.v").exists():
        print(f"equiv: no reference in {reference}; run the synthesized netlist's check first")
        return 5
    if work.exists():
        shutil.rmtree(work)
    inputs.mkdir(parents=True)
    for name in ("ref.v", "ref.v.boxes", "stages"):
        if (reference / name).is_dir():
            shutil.copytree(reference / name, inputs / name)
        else:
            shutil.copyfile(reference / name, inputs / name)
    copy_stitched(args.candidate, inputs / "scs.v")
    return run_checker(args, work, inputs, extra="ignored_cells: [TAPCELL_ASAP7_75t_R]\n")


def run_checker(args, work, inputs, extra=""):
    """Write the job beside the inputs and run the checker from its folder."""
    libraries = copy_libraries(inputs / "lib")
    template = string.Template((TOOLS / "equiv_job.yaml").read_text())
    job = template.substitute(
        liberty_files=", ".join(f"'{path.relative_to(work)}'" for path in libraries),
        golden_x=args.golden_x,
        threads=args.threads,
        budget_wall_s=args.budget,
    )
    (work / "job.yaml").write_text(job + extra)

    # Check, from the job's folder
    print(f"equiv: checking in {work}, budget {args.budget} s", flush=True)
    start = time.time()
    with open(work / "run.log", "w") as log:
        code = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work,
                              stdout=log, stderr=subprocess.STDOUT).returncode
    seconds = time.time() - start
    for line in (work / "run.log").read_text().splitlines()[-6:]:
        print("  " + line)
    verdict = EXIT_TEXT.get(code, "unknown exit")
    print(f"equiv: exit {code}, {verdict}, {seconds:.0f} s")
    return code


def main():
    parser = argparse.ArgumentParser(description="Prove a netlist of the flow equal to the RTL")
    parser.add_argument("--out", type=Path, default=Path("build/equiv"))
    parser.add_argument("--netlist", type=Path, default=Path("build/synth/scs.v"),
                        help="the netlist of make synth, which the layout is built from and which is proved")
    parser.add_argument("--candidate", type=Path,
                        help="a stitched netlist to prove in place of the synthesized one")
    parser.add_argument("--reuse", type=Path, default=Path("build/equiv"),
                        help="with --candidate: the folder of the synthesized netlist's check")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=1800, help="wall-clock budget in seconds")
    parser.add_argument("--golden-x", default="free", choices=["free", "dont_care"])
    parser.add_argument("sdc")
    parser.add_argument("rtl", nargs="+")
    args = parser.parse_args()
    if args.candidate:
        return prove_stitched(args)

    # Work in the real folder: the checker refuses paths through a link
    work = args.out.resolve()
    inputs = work / "in"
    if work.exists():
        shutil.rmtree(work)
    inputs.mkdir(parents=True)

    # Refuse a missing netlist before the long steps
    if not args.netlist.is_file():
        print(f"equiv: {args.netlist} not built; run make synth first")
        return 5

    # Synthesize again with the inner stages and write the reference
    env = dict(os.environ, SYNTH_THREADS=str(args.threads))
    command = ["gatesyn", str(TOOLS / "equiv.tcl"), str(inputs), args.sdc] + args.rtl
    print("equiv: synthesis with stages and reference", flush=True)
    with open(work / "synth.log", "w") as log:
        code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=env).returncode
    if code != 0:
        print(f"equiv: synthesis failed ({code}), see {work / 'synth.log'}")
        return 5

    # Prove the layout's own netlist, not the rebuilt one. The stages only
    # guide the search and the certificate is checked without them, so stages
    # of another build can end in no answer but never in a false pass.
    rebuilt = inputs / "rebuilt.v"
    (inputs / "scs.v").rename(rebuilt)
    shutil.copyfile(args.netlist, inputs / "scs.v")
    same = rebuilt.read_bytes() == (inputs / "scs.v").read_bytes()
    if same:
        print(f"equiv: proving {args.netlist}, the same as the rebuilt netlist")
    else:
        print(f"equiv: proving {args.netlist}, which differs from the rebuilt netlist"
              " (RTL or synthesis script changed since, or the netlist edited)")

    return run_checker(args, work, inputs)


if __name__ == "__main__":
    sys.exit(main())
