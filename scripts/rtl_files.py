#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

DECLARATION = re.compile(r"^\s*(module|package|interface)\s+(?:automatic\s+|static\s+)?(\w+)", re.M)
IDENTIFIER = re.compile(r"\b([A-Za-z_]\w*)\b")
PACKAGE_USE = re.compile(r"\b(\w+)::")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def index(rtl_dir):
    modules, packages, texts = {}, {}, {}
    for path in sorted(rtl_dir.glob("*.sv")) + sorted(rtl_dir.glob("*.v")):
        text = strip_comments(path.read_text())
        texts[path] = text
        for kind, name in DECLARATION.findall(text):
            table = packages if kind == "package" else modules
            if name in table:
                sys.exit(f"rtl_files: {name} is declared in {table[name]} and {path}")
            table[name] = path
    return modules, packages, texts


def instances(text, modules):
    """Names of known modules that the text instantiates."""
    found = set()
    body = DECLARATION.sub(" ", text)
    for match in IDENTIFIER.finditer(body):
        name = match.group(1)
        if name not in modules:
            continue
        rest = body[match.end():].lstrip()
        if rest.startswith("#") or re.match(r"[A-Za-z_]\w*\s*(\[[^\]]*\]\s*)*\(", rest):
            found.add(name)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top")
    parser.add_argument("--rtl", default="rtl")
    args = parser.parse_args()

    modules, packages, texts = index(Path(args.rtl))
    if args.top not in modules:
        sys.exit(f"rtl_files: no module {args.top} under {args.rtl}")

    files, used_packages = [], []
    pending = [args.top]
    seen = set()
    while pending:
        name = pending.pop(0)
        if name in seen:
            continue
        seen.add(name)
        path = modules[name]
        if path not in files:
            files.append(path)
        text = texts[path]
        for package in PACKAGE_USE.findall(text):
            if package in packages and packages[package] not in used_packages:
                used_packages.append(packages[package])
        pending.extend(sorted(instances(text, modules) - seen))

    # packages that use other packages come after them
    ordered = []
    def visit(path, trail=()):
        if path in ordered:
            return
        if path in trail:
            sys.exit(f"rtl_files: packages import each other through {path}")
        for package in PACKAGE_USE.findall(texts[path]):
            if package in packages and packages[package] != path:
                visit(packages[package], trail + (path,))
        ordered.append(path)
    for path in used_packages:
        visit(path)

    for path in ordered + [p for p in files if p not in ordered]:
        print(path.as_posix())


if __name__ == "__main__":
    main()
