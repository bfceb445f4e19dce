#!/usr/bin/env python3
# ============================================================================
# module_equiv.py : revision modules proved equal to a reference commit
# ============================================================================
"""Proves RTL modules of the class-run revision equal to the same modules at
an earlier commit, with Yosys's equivalence passes. The reference sources are
taken from git and patched as the build patches them."""

import argparse
import pathlib
import re
import shutil
import subprocess
import sys
import tarfile
import io

SCRIPT = """\
read_slang {package} {support} {gold} --top gold_{module}
proc; flatten; opt_clean
design -stash gold
read_slang {package} {support} {gate} --top gate_{module}
proc; flatten; opt_clean
design -stash gate
design -copy-from gold -as gold_{module} gold_{module}
design -copy-from gate -as gate_{module} gate_{module}
equiv_make gold_{module} gate_{module} equiv
hierarchy -top equiv
async2sync
equiv_simple -seq 2
equiv_induct
equiv_status -assert
"""


def reference_sources(root, commit, patches, work):
    """Writes rtl/ at the commit with the commit's patches applied."""
    ref = work / "reference"
    shutil.rmtree(ref, ignore_errors=True)
    ref.mkdir(parents=True)
    archive = subprocess.run(["git", "-C", str(root), "archive", "--format=tar", commit, "rtl", "eco"],
                             check=True, capture_output=True).stdout
    with tarfile.open(fileobj=io.BytesIO(archive)) as tar:
        tar.extractall(ref)
    for patch in patches:
        subprocess.run(["patch", "-s", "-p1", "-d", str(ref), "--no-backup-if-mismatch",
                        "-i", str(ref / "eco" / patch)], check=True)
    return ref / "rtl"


def renamed(source, module, prefix, target):
    text = source.read_text()
    text, count = re.subn(rf"^module\s+{module}\b", f"module {prefix}_{module}", text, flags=re.M)
    if count != 1:
        sys.exit(f"module_equiv: {source} does not declare module {module} once")
    target.write_text(text)
    return target


def prove(module, gold_dir, gate_dir, support, work):
    folder = work / module
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    gold = renamed(gold_dir / f"{module}.sv", module, "gold", folder / "gold.sv")
    gate = renamed(gate_dir / f"{module}.sv", module, "gate", folder / "gate.sv")
    script = folder / "equiv.ys"
    script.write_text(SCRIPT.format(package=gate_dir / "pps_pkg.sv",
                                    support=" ".join(str(gate_dir / name) for name in support),
                                    gold=gold, gate=gate, module=module))
    log = folder / "equiv.log"
    result = subprocess.run(["yosys", "-q", "-l", str(log), str(script)],
                            stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    text = log.read_text() if log.exists() else ""
    status = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", text)
    if result.returncode != 0 or not status or status.group(2) != "0" \
            or "Equivalence successfully proven!" not in text:
        reason = status.group(0) if status else "no equivalence status in the log"
        print(f"FAIL  {module}: {reason} (exit {result.returncode}, {log})")
        return False
    print(f"pass  {module}: {status.group(1)} equivalence points proven")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", type=pathlib.Path, required=True)
    parser.add_argument("--commit", required=True, help="reference commit")
    parser.add_argument("--patch", action="append", default=[], help="patch in eco/ to apply, in order")
    parser.add_argument("--rtl", type=pathlib.Path, required=True, help="patched RTL under test")
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("--support", nargs="*", default=[], help="files of submodules, from --rtl")
    parser.add_argument("modules", nargs="+")
    args = parser.parse_args()

    reference = reference_sources(args.root, args.commit, args.patch, args.work)
    results = [prove(module, reference, args.rtl, args.support, args.work) for module in args.modules]
    if not all(results):
        sys.exit(1)


if __name__ == "__main__":
    main()
