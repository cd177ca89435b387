"""Writes the patched copy of the design for release 1.2's ECO.

Copies the frozen sources (rtl/, tb/, model/, sim/ and design.json) into OUT/src, applies each
patch named on the command line there with `patch -p1`, and writes OUT/design.json with the copy's
paths, so that sign-off and the bench read the patched files. The frozen files are never touched.
A patch that does not apply cleanly stops the script.
"""
import argparse
import json
import pathlib
import shutil
import subprocess
import sys

COPIED = ["rtl", "tb", "model", "sim", "design.json"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, help="folder for src/ and design.json")
    parser.add_argument("patches", nargs="+", help="patches for patch -p1, applied in order")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    src = out / "src"
    if src.exists():
        shutil.rmtree(src)
    src.mkdir(parents=True)
    for name in COPIED:
        path = pathlib.Path(name)
        if path.is_dir():
            shutil.copytree(path, src / name, ignore=shutil.ignore_patterns("__pycache__", "*.pyc"))
        else:
            shutil.copy2(path, src / name)

    for patch in args.patches:
        text = pathlib.Path(patch).read_bytes()
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-r", "-", "-s"],
                                cwd=src, input=text, capture_output=True)
        if result.returncode != 0 or list(src.rglob("*.rej")) or list(src.rglob("*.orig")):
            sys.stderr.write(result.stdout.decode() + result.stderr.decode())
            sys.exit(f"{patch} does not apply cleanly")
        print(f"applied {patch}")

    design = json.loads((src / "design.json").read_text())
    prefix = src.as_posix() + "/"
    design["files"] = [prefix + f for f in design["files"]]
    design["bench"]["files"] = [prefix + f for f in design["bench"]["files"]]
    design["model"] = prefix + design["model"]
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"wrote {out / 'design.json'}")


if __name__ == "__main__":
    main()
