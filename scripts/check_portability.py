#!/usr/bin/env python3
"""Portability check: the tools' own words stand only in their folder.

  check_portability.py --words FILE [--keep DIR] [--root DIR] [--commits]

Reads the words (one a line, '#' starts a comment; a leading '-' marks an option, a trailing '-' a
message prefix) and searches every committed file under --root (git ls-files; a folder that is no
checkout is walked) outside --keep for each, case-insensitively and as a whole word. --commits also
searches every commit message. Prints each hit and exits 1 on any; exits 2 when it cannot judge: no
words, a word it cannot read, no file searched, or git failing where --commits asks for it.
Binary files (a NUL byte in their first 8 kB) are skipped and counted.
"""
import argparse
import os
import re
import subprocess
import sys


def fail(message, status=2):
    print(f"FAIL portability: {message}")
    sys.exit(status)


def read_words(path):
    if not os.path.isfile(path):
        fail(f"no word list {path}")
    words = []
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            if not re.fullmatch(r"-?[A-Za-z][A-Za-z0-9_]*-?", text):
                fail(f"{path}:{number}: cannot read word '{text}'")
            words.append(text)
    if not words:
        fail(f"{path} lists no word")
    return words


def pattern(word):
    body = re.escape(word)
    before = r"(?<![\w-])"
    after = "" if word.endswith("-") else r"(?![\w])"
    return re.compile(before + body + after, re.IGNORECASE)


def committed_files(root):
    if os.path.isdir(os.path.join(root, ".git")):
        result = subprocess.run(["git", "-C", root, "ls-files", "-z"], capture_output=True)
        if result.returncode != 0:
            fail(f"git ls-files failed in {root}: {result.stderr.decode(errors='replace').strip()}")
        return [name for name in result.stdout.decode().split("\0") if name]
    names = []
    for folder, subfolders, files in os.walk(root):
        subfolders[:] = sorted(name for name in subfolders if name != ".git")
        for name in sorted(files):
            names.append(os.path.relpath(os.path.join(folder, name), root))
    return names


def main():
    parser = argparse.ArgumentParser(description="The tools' own words stand only in their folder.")
    parser.add_argument("--words", required=True, help="word list")
    parser.add_argument("--keep", default="tools", help="folder, relative to the root, that may hold them")
    parser.add_argument("--root", default=".", help="checkout or folder to search")
    parser.add_argument("--commits", action="store_true", help="search the commit messages too")
    arguments = parser.parse_args()

    words = read_words(arguments.words)
    patterns = [(word, pattern(word)) for word in words]
    keep = arguments.keep.rstrip("/") + "/"
    hits = []
    searched = skipped = 0
    for name in committed_files(arguments.root):
        if name.startswith(keep):
            continue
        path = os.path.join(arguments.root, name)
        if os.path.islink(path) or not os.path.isfile(path):
            continue
        with open(path, "rb") as handle:
            data = handle.read()
        if b"\0" in data[:8192]:
            skipped += 1
            continue
        searched += 1
        for number, line in enumerate(data.decode("utf-8", errors="replace").splitlines(), 1):
            for word, regex in patterns:
                if regex.search(line):
                    hits.append(f"{name}:{number}: {word}")
    if searched == 0:
        fail(f"no file searched under {arguments.root}")
    messages = 0
    if arguments.commits:
        result = subprocess.run(["git", "-C", arguments.root, "log", "--format=%H%x00%B%x01"], capture_output=True)
        if result.returncode != 0:
            fail(f"git log failed in {arguments.root}: {result.stderr.decode(errors='replace').strip()}")
        for entry in result.stdout.decode(errors="replace").split("\x01"):
            entry = entry.strip("\n")
            if not entry:
                continue
            commit, _, body = entry.partition("\0")
            messages += 1
            for word, regex in patterns:
                if regex.search(body):
                    hits.append(f"commit {commit[:7]}: {word}")
        if messages == 0:
            fail(f"no commit message read in {arguments.root}")
    for hit in hits:
        print(f"FAIL portability: {hit}")
    summary = (f"{len(words)} words, {searched} files searched outside {keep} ({skipped} binary skipped)"
               + (f", {messages} commit messages" if arguments.commits else ""))
    if hits:
        print(f"FAIL portability: {len(hits)} hits; {summary}")
        return 1
    print(f"PASS portability: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
