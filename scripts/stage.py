import argparse
import hashlib
import json
import pathlib
import sys


def digest_of(values, files):
    digest = hashlib.sha256()
    for value in values:
        digest.update(b"value\0" + value.encode() + b"\0")
    for name in files:
        path = pathlib.Path(name)
        if not path.is_file():
            raise SystemExit(f"stage.py: input {name} is missing")
        digest.update(b"file\0" + name.encode() + b"\0")
        digest.update(hashlib.sha256(path.read_bytes()).digest())
    return digest.hexdigest()


def stamp(arguments):
    text = digest_of(arguments.value, arguments.files) + "\n"
    target = pathlib.Path(arguments.stamp)
    if target.is_file() and target.read_text() == text:
        return
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text)


def files(arguments):
    design = json.loads(pathlib.Path(arguments.design).read_text())
    if arguments.bench:
        bench = design.get("bench") or {}
        names = bench.get("files", [])
    else:
        names = design["files"]
    if not names:
        raise SystemExit(f"stage.py: {arguments.design} lists no files")
    print(" ".join(names))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    stamp_parser = commands.add_parser("stamp")
    stamp_parser.add_argument("stamp")
    stamp_parser.add_argument("--value", action="append", default=[])
    stamp_parser.add_argument("files", nargs="*")
    stamp_parser.set_defaults(run=stamp)

    files_parser = commands.add_parser("files")
    files_parser.add_argument("design")
    files_parser.add_argument("--bench", action="store_true")
    files_parser.set_defaults(run=files)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    sys.exit(main())
