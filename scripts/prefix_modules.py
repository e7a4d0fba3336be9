#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# prefix_modules.py  Prefix the module and package names of an RTL copy
# ----------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

DECLARATION = re.compile(r"^\s*(module|package|interface)\s+(\w+)", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(description="Prefix every module and package name")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True, help="folder for the renamed files")
    parser.add_argument("--list", required=True, help="file list to write, package first")
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    # Names declared anywhere in the set
    texts = {}
    names = set()
    for source in args.sources:
        path = pathlib.Path(source)
        texts[path] = path.read_text()
        names.update(match.group(2) for match in DECLARATION.finditer(texts[path]))
    if not names:
        sys.exit("prefix_modules: no module or package declared")
    clash = sorted(name for name in names if name.startswith(args.prefix))
    if clash:
        sys.exit(f"prefix_modules: names already carry the prefix: {', '.join(clash)}")

    # Whole identifiers only, so that instance and signal names stay
    pattern = re.compile(r"(?<![\w$`])(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    packages = []
    modules = []
    for path, text in texts.items():
        renamed = pattern.sub(lambda match: args.prefix + match.group(1), text)
        target = out / (args.prefix + path.name)
        target.write_text(renamed)
        is_package = re.search(r"^\s*package\s", text, re.MULTILINE) is not None
        (packages if is_package else modules).append(str(target))

    # Anything left unprefixed would bind to the other design's module
    for target in packages + modules:
        left = {match.group(2) for match in DECLARATION.finditer(pathlib.Path(target).read_text())
                if not match.group(2).startswith(args.prefix)}
        if left:
            sys.exit(f"prefix_modules: {target} still declares {', '.join(sorted(left))}")

    pathlib.Path(args.list).write_text("\n".join(sorted(packages) + sorted(modules)) + "\n")
    print(f"prefix_modules: {len(names)} names prefixed with {args.prefix} in {len(texts)} files")


if __name__ == "__main__":
    main()
