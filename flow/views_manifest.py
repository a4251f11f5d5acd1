# ============================================================================
# views_manifest.py   Manifest of the hand-off views folder
# ============================================================================

import datetime
import hashlib
import os
import subprocess
import sys

CONTENTS = [
    ("stc_top.gds",          "layout of the top with the banks' own layout"),
    ("stc_bank.lef",         "abstract of the bank"),
    ("stc_top.lef",          "abstract of the top"),
    ("stc_bank_slow.lib",    "bank timing model, SS 0.63 V 100 C"),
    ("stc_bank_typical.lib", "bank timing model, TT 0.70 V 25 C"),
    ("stc_bank_fast.lib",    "bank timing model, FF 0.77 V 0 C"),
    ("stc_bank_slow_early.lib", "bank earliest clock-to-output arcs for hold, SS"),
    ("stc_bank_fast_early.lib", "bank earliest clock-to-output arcs for hold, FF"),
    ("stc_top_slow.lib",     "top timing model, SS 0.63 V 100 C"),
    ("stc_top_typical.lib",  "top timing model, TT 0.70 V 25 C"),
    ("stc_top_fast.lib",     "top timing model, FF 0.77 V 0 C"),
    ("stc_top_slow_early.lib", "top earliest clock-to-output arcs for hold, SS"),
    ("stc_top_fast_early.lib", "top earliest clock-to-output arcs for hold, FF"),
    ("stc_bank.v",           "final bank netlist"),
    ("stc_top.v",            "final top netlist, banks as stc_bank instances"),
    ("stc_bank.spef",        "extracted bank parasitics, every corner"),
    ("stc_top.spef",         "extracted top parasitics, every corner"),
    ("stc_bank_func.sdc",    "bank constraints, functional mode"),
    ("stc_bank_shift.sdc",   "bank constraints, scan shift mode"),
    ("stc_bank_bist.sdc",    "bank constraints, BIST mode"),
    ("stc_top_func.sdc",     "top constraints, functional mode"),
    ("stc_top_shift.sdc",    "top constraints, scan shift mode"),
    ("stc_top_bist.sdc",     "top constraints, BIST mode"),
]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def source_line(label, folder):
    database = os.path.join(folder, "10_final.odb")
    written = datetime.datetime.fromtimestamp(os.path.getmtime(database), datetime.timezone.utc)
    return f"{label:<12} {os.path.abspath(folder)}, 10_final.odb of {written:%Y-%m-%d %H:%M} UTC"


def main():
    views_dir, run, bank_dir, top_dir = sys.argv[1:5]
    commit = subprocess.run(["git", "describe", "--always", "--dirty", "--tags"], capture_output=True,
                            text=True, check=True).stdout.strip()
    lines = [
        "Segamat-STC hand-off views",
        "",
        f"{'commit':<12} {commit}",
        f"{'run':<12} {run if run else 'not named'}",
        f"{'written':<12} {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC",
        source_line("bank from", bank_dir),
        source_line("top from", top_dir),
        "",
        "Each timing model was written in an OpenROAD session with only its own",
        "corner loaded, from the routed database and its extracted parasitics.",
        "The kit has one set of extraction rules, so one SPEF a level serves SS,",
        "TT and FF. The SDC files are the project's constraints of each mode as",
        "read on the routed database, with the port budgets resolved.",
        "Each early view is its level's model with every clock-to-output table",
        "moved down to the earliest arrival. It is read with read_liberty -min",
        "beside the model and serves hold checks only.",
        "",
        f"{'File':<22} {'Bytes':>12}  {'SHA-256':<16}  Content",
    ]
    missing = []
    for name, content in CONTENTS:
        path = os.path.join(views_dir, name)
        if not os.path.isfile(path):
            missing.append(name)
            continue
        lines.append(f"{name:<22} {os.path.getsize(path):>12}  {sha256(path)[:16]}  {content}")
    with open(os.path.join(views_dir, "MANIFEST.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if missing:
        sys.exit(f"views missing: {' '.join(missing)}")


if __name__ == "__main__":
    main()
