# EVD hand-off manifest

import argparse
import hashlib
import pathlib
import subprocess
import sys

CORNERS = {
    "ss": "SS, 0.63 V, 100 C",
    "tt": "TT, 0.70 V, 25 C",
    "ff": "FF, 0.77 V, 0 C",
}
MODES = {
    "func": "functional (scan_en and test_mode at 0)",
    "shift": "scan shift (scan_en and test_mode at 1)",
}


def expected_files():
    """Each file of the hand-off with its contents, corner and mode."""
    files = [
        ("evd.gds", "routed layout with decap and filler cells; the SRAM macros are empty cells", "all", "all"),
        ("evd.lef", "abstract: outline, signal pins on the west and south edges, supply pins on M9, "
                    "obstructions on M1 to M9", "all", "all"),
        ("evd.v", "routed netlist without taps, decap and fillers; it is also the scan netlist, "
                  "stitched as evd_scan_chains.txt lists", "all", "all"),
        ("evd_pg.v", "routed netlist with taps, decap cells and supply connections", "all", "all"),
        ("evd_scan_chains.txt", "scan chains: ports, clock, length, order and polarity of every flop",
         "all", "shift"),
        ("evd_spares.txt", "spare cells: instance, cell, kind, place and region of every spare gate, flop "
                           "and clock gate", "all", "all"),
        ("stage_slack.rst", "worst routed setup slack per pipeline stage (copy of doc/stage_slack.rst)",
         CORNERS["ss"], MODES["func"]),
    ]
    for mode, mode_text in MODES.items():
        for corner, corner_text in CORNERS.items():
            files.append((f"evd_{mode}_{corner}.lib", "timing model with the port timing", corner_text, mode_text))
            files.append((f"evd_{mode}_{corner}.sdc", "constraints with the port budgets as numbers",
                          corner_text, mode_text))
    for corner, corner_text in CORNERS.items():
        files.append((f"evd_{corner}.spef", "parasitics of the routed wires (one extraction serves every corner)",
                      corner_text, "all"))
    return files


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def revision():
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                                check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                                 text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "an unknown revision"
    return f"commit {commit}" + (" with uncommitted changes" if changed else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, type=pathlib.Path)
    parser.add_argument("--layout", required=True, help="name of the layout database the views come from")
    arguments = parser.parse_args()

    # Stop at any file that is missing or empty, so that a hand-off is never short
    files = expected_files()
    missing = [name for name, *_ in files
               if not (arguments.folder / name).is_file() or (arguments.folder / name).stat().st_size == 0]
    if missing:
        print(f"MANIFEST FAIL missing or empty: {', '.join(missing)}")
        return 1

    lines = [
        "EVD hand-off views",
        "==================",
        "",
        f"Written by ``make views`` at {revision()} from the layout ``{arguments.layout}``. The integration",
        "notes (doc/integration.rst) describe the pins, clocks, resets, scan and what was checked.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - file",
        "     - contents",
        "     - corner",
        "     - mode",
        "     - bytes",
    ]
    for name, contents, corner, mode in files:
        lines += [
            f"   * - ``{name}``",
            f"     - {contents}",
            f"     - {corner}",
            f"     - {mode}",
            f"     - {(arguments.folder / name).stat().st_size:,}",
        ]
    lines += ["", "Checksums, as sha256sum writes them:", "", ".. code-block:: text", ""]
    for name, *_ in files:
        lines.append(f"   {digest(arguments.folder / name)}  {name}")
    path = arguments.folder / "MANIFEST.rst"
    path.write_text("\n".join(lines) + "\n")
    print(f"MANIFEST wrote {path}, {len(files)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
