#!/usr/bin/env python3
"""Option audit: the layout scripts call OpenROAD's commands with OpenROAD's options only.

  option_audit.py [--openroad CMD] [--out DIR] FILE..

Finds each OpenROAD command in the given Tcl and SDC files (at the start of a command: a line's
start, after '[', '{' or ';'), collects the options written after it up to the command's end, and asks
OpenROAD itself, in a session with no design, whether each option is one of that command's
(its error STA-0562, 'is not a known keyword or flag', means it is not). Tcl's own commands, the project's procedures
and the sta:: and odb:: namespaces are left aside. Prints each option that OpenROAD does not know,
with its files and lines, and exits 1 on any; exits 2 when it cannot judge: no file, OpenROAD not
starting, its answer for a pair missing, or no command found at all.
"""
import argparse
import os
import re
import shlex
import subprocess
import sys
import tempfile


def fail(message):
    print(f"FAIL option_audit: {message}")
    sys.exit(2)


def session(openroad, script, folder):
    path = os.path.join(folder, "audit.tcl")
    with open(path, "w", encoding="utf-8") as handle:
        handle.write(script)
    try:
        result = subprocess.run(shlex.split(openroad) + ["-no_init", "-no_splash", "-exit", path], cwd=folder,
                                capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"OpenROAD did not run: {error}")
    return result.stdout + result.stderr


def tcl_commands(folder):
    try:
        result = subprocess.run(["tclsh"], input="puts [join [info commands] \\n]\n", capture_output=True,
                                text=True, timeout=60, cwd=folder)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"tclsh did not run: {error}")
    names = set(result.stdout.split())
    if "proc" not in names:
        fail("tclsh listed no commands")
    return names


def invocation(line, start):
    """The command that starts at the given place: up to the end of the line or the bracket that
    closes the one it stands in, nested brackets and braces kept."""
    depth = 0
    for index in range(start, len(line)):
        character = line[index]
        if character in "[{":
            depth += 1
        elif character in "]}":
            if depth == 0:
                return line[start:index].strip()
            depth -= 1
        elif character == ";" and depth == 0:
            return line[start:index].strip()
    return line[start:].strip()


def substituted(text):
    """The call with each bracketed command and each variable given the value 1."""
    previous = None
    while previous != text:
        previous = text
        text = re.sub(r"\[[^\[\]]*\]", "1", text)
    text = re.sub(r"\$\{[^}]*\}", "1", text)
    text = re.sub(r"\$(?:::)?[\w:]+(?:\([^)]*\))?", "1", text)
    return text


def main():
    parser = argparse.ArgumentParser(description="OpenROAD's commands with OpenROAD's options only.")
    parser.add_argument("--openroad", default="openroad", help="OpenROAD's command")
    parser.add_argument("files", nargs="+", help="Tcl and SDC files")
    arguments = parser.parse_args()

    texts = {}
    for path in arguments.files:
        if not os.path.isfile(path):
            fail(f"no file {path}")
        with open(path, encoding="utf-8") as handle:
            texts[path] = handle.read()
    own = set()
    for text in texts.values():
        own |= set(re.findall(r"^\s*proc\s+(\S+)", text, re.M))

    with tempfile.TemporaryDirectory() as folder:
        output = session(arguments.openroad, "puts \"@@@[join [info commands] { }]\"\n", folder)
        listed = [line for line in output.splitlines() if line.startswith("@@@")]
        if not listed:
            fail(f"OpenROAD listed no commands: {output.strip()[:200]}")
        known = set(listed[0][3:].split()) - tcl_commands(folder) - own

        uses = {}
        commands_found = 0
        for path, text in texts.items():
            lines = text.split("\n")
            number = 0
            while number < len(lines):
                first = number + 1
                line = lines[number]
                while line.endswith("\\") and number + 1 < len(lines):
                    number += 1
                    line = line[:-1] + " " + lines[number]
                number += 1
                if line.lstrip().startswith("#"):
                    continue
                for match in re.finditer(r"(?:^|[\[{;])\s*([A-Za-z_][\w:]*)", line):
                    command = match.group(1)
                    if command not in known or command.startswith(("sta::", "odb::")):
                        continue
                    commands_found += 1
                    text = invocation(line, match.start(1))
                    rest = text[len(command):]
                    while re.search(r"\[[^\[\]]*\]", rest):
                        rest = re.sub(r"\[[^\[\]]*\]", " ", rest)
                    for option in re.findall(r"(?<![\w$.\-])(-[A-Za-z_]\w*)", rest):
                        uses.setdefault((command, option), []).append((f"{path}:{first}", text))
        if commands_found == 0:
            fail("no OpenROAD command found in the files")

        script = ["foreach pair {"]
        pairs = sorted(uses)
        for command, option in pairs:
            script.append(f"  {{{command} {option}}}")
        script.append("} {")
        script.append("  catch {eval [lindex $pair 0] [lindex $pair 1]} message")
        script.append("  set verdict [expr {[regexp {STA-0562|not a known keyword or flag} $message] ? {unknown} : {known}}]")
        script.append("  puts \"@@@ [lindex $pair 0] [lindex $pair 1] $verdict\"")
        script.append("}")
        output = session(arguments.openroad, "\n".join(script) + "\n", folder)
        answers = {}
        for line in output.splitlines():
            if line.startswith("@@@ "):
                parts = line.split()
                if len(parts) == 4:
                    answers[(parts[1], parts[2])] = parts[3]
        missing = [pair for pair in pairs if pair not in answers]
        if missing:
            fail(f"no answer for {len(missing)} pairs, first {' '.join(missing[0])}: {output.strip()[-300:]}")
        # An option refused alone may belong to a form of the command that another of its options
        # chooses (define_pdn_grid -macro takes -cells): such pairs are asked again as written, with
        # each variable and bracketed command given the value 1.
        doubtful = [pair for pair in pairs if answers[pair] == "unknown"]
        calls = []
        for pair in doubtful:
            for place, text in uses[pair]:
                calls.append((pair, place, substituted(text)))
        unknown = set()
        if calls:
            script = []
            for index, (pair, place, text) in enumerate(calls):
                script.append(f"puts \"@@@ {index}\"")
                script.append(f"if {{[catch {{{text}}} message]}} {{ puts \"@@@ error $message\" }}")
            script.append("puts \"@@@ end\"")
            output = session(arguments.openroad, "\n".join(script) + "\n", folder)
            blocks = re.split(r"^@@@ (\d+|end)$", output, flags=re.M)
            replies = {}
            for index in range(1, len(blocks) - 1, 2):
                if blocks[index] != "end":
                    replies[int(blocks[index])] = blocks[index + 1]
            if "end" not in blocks:
                fail(f"OpenROAD stopped before the last call: {output.strip()[-300:]}")
            for index, (pair, place, text) in enumerate(calls):
                reply = replies.get(index)
                if reply is None:
                    fail(f"no answer for the call at {place}")
                refused = re.findall(r"(\S+) (-\w+) is not a known keyword or flag", reply)
                if (pair[0], pair[1]) in refused:
                    unknown.add(pair)
                elif refused:
                    # another option was refused first: this one stays undecided here
                    fail(f"{place}: OpenROAD refused {' '.join(refused[0])} before judging {pair[1]}")
                elif "@@@ error" in reply and re.search(r"@@@ error (invalid command|wrong # args|missing|extra)", reply):
                    fail(f"{place}: the call could not be asked as written: {reply.strip()[:200]}")
    unknown = sorted(unknown)
    for command, option in unknown:
        places = [place for place, _ in uses[(command, option)]]
        print(f"FAIL option_audit: {command} {option} is no OpenROAD option: {', '.join(places[:4])}"
              + (f" and {len(places) - 4} more" if len(places) > 4 else ""))
    summary = f"{len(pairs)} options of {len({c for c, _ in pairs})} OpenROAD commands in {len(texts)} files"
    if unknown:
        print(f"FAIL option_audit: {len(unknown)} unknown; {summary}")
        return 1
    print(f"PASS option_audit: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
