import argparse
import fnmatch
import re
import sys
from pathlib import Path


def components(path):
    """{instance: (master, status, x, y, orientation)} from a DEF's COMPONENTS section."""
    text = Path(path).read_text()
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if section is None:
        raise SystemExit(f"moved_share.py: {path} has no COMPONENTS section")
    found = {}
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise SystemExit(f"moved_share.py: {path}: cannot read component {' '.join(words[:4])}")
        name, master = words[1], words[2]
        place = (None, None, None, None)
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER") and words[index + 1] == "(":
                place = (word, int(words[index + 2]), int(words[index + 3]), words[index + 5])
        found[name] = (master, *place)
    if len(found) != int(section.group(1)):
        raise SystemExit(f"moved_share.py: {path} declares {section.group(1)} components and lists {len(found)}")
    return found


def main():
    parser = argparse.ArgumentParser(description="Share of a level's base instances that an ECO moved, turned or removed.")
    parser.add_argument("base", help="DEF of the base layout")
    parser.add_argument("eco", help="DEF of the ECO layout")
    parser.add_argument("--limit", type=float, default=2.0, help="largest share allowed, in percent")
    parser.add_argument("--fill", action="append", default=None,
                        help="masters of fill, which is placed anew and counted apart (default FILLER* and DECAP*)")
    parser.add_argument("--list", type=int, default=20, help="changed instances named in the output")
    arguments = parser.parse_args()
    fill = arguments.fill or ["FILLER*", "DECAP*"]

    base = components(arguments.base)
    eco = components(arguments.eco)

    def is_fill(master):
        return any(fnmatch.fnmatchcase(master, pattern) for pattern in fill)

    counted = {name: entry for name, entry in base.items() if not is_fill(entry[0])}
    if not counted:
        raise SystemExit(f"moved_share.py: {arguments.base} has no instances but fill")
    moved, turned, removed = [], [], []
    for name, (master, status, x, y, orientation) in sorted(counted.items()):
        if name not in eco:
            removed.append(name)
            continue
        now = eco[name]
        if (now[2], now[3]) != (x, y):
            moved.append(name)
        elif now[4] != orientation:
            turned.append(name)
    added = [name for name, entry in eco.items() if name not in base and not is_fill(entry[0])]
    fill_base = sum(1 for entry in base.values() if is_fill(entry[0]))
    fill_kept = sum(1 for name, entry in base.items() if is_fill(entry[0]) and eco.get(name, (None,) * 5)[1:] == entry[1:])
    fill_eco = sum(1 for entry in eco.values() if is_fill(entry[0]))

    changed = len(moved) + len(turned) + len(removed)
    share = 100.0 * changed / len(counted)
    print(f"base instances {len(counted)}, fill left out ({fill_base} in the base, {fill_eco} in the ECO, {fill_kept} kept)")
    print(f"moved {len(moved)}, turned {len(turned)}, removed {len(removed)}, added {len(added)}")
    for label, names in (("moved", moved), ("turned", turned), ("removed", removed)):
        for name in names[:arguments.list]:
            print(f"  {label} {name}")
        if len(names) > arguments.list:
            print(f"  and {len(names) - arguments.list} more {label}")
    verdict = "FAIL" if share > arguments.limit else "PASS"
    print(f"{verdict} moved share {share:.2f}% ({changed} of {len(counted)}), limit {arguments.limit:.2f}%")
    return 1 if share > arguments.limit else 0


if __name__ == "__main__":
    sys.exit(main())
