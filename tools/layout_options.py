#!/usr/bin/env python3
"""Lists the layout tool's commands and options that the project's scripts use
and that OpenROAD does not take, by asking both tools for their help."""
import argparse
import pathlib
import re
import subprocess
import sys
import tempfile

WORD = re.compile(r"(?<![\w$:.-])(-?[A-Za-z_][\w:]*)")
# A Tcl procedure that parses its own options names them in its body.
PREAMBLE = r"""
proc option_words {name} {
  if {![llength [info procs ::$name]]} {
    return
  }
  set words {}
  foreach {match list} [regexp -all -inline {(?:keys|flags)\s+\{([^\}]*)\}} [info body ::$name]] {
    lappend words {*}[regexp -all -inline {\-[A-Za-z_]\w*} $list]
  }
  if {[llength $words]} {
    puts "$name $words"
  }
}
"""
TOKEN = re.compile(r"[\[\]{};]|\"[^\"]*\"|[^\s\[\]{};]+")


def tool_help(tool, names):
    """Runs `help NAME` for each name in one session of the tool, and returns the
    usage text of each, empty where the tool has no such command."""
    with tempfile.TemporaryDirectory() as folder:
        script = pathlib.Path(folder) / "help.tcl"
        lines = [PREAMBLE, "puts \"@@commands [lsort [info commands]]\"",
                 "puts \"@@methods [info commands ::odb::*_*] [info commands ::sta::*_*]\""]
        for name in names:
            if "::" in name:
                lines.append(f"if {{[llength [info commands ::{name}]]}} {{puts \"@@commands {name}\"}}")
        for name in names:
            lines.append(f"puts \"@@help {name}\"")
            lines.append(f"catch {{help {name}}}")
            lines.append(f"option_words {name}")
        script.write_text("\n".join(lines) + "\n")
        result = subprocess.run([tool, "-no_splash", "-exit", str(script)], capture_output=True, text=True,
                                timeout=300)
    if result.returncode != 0:
        sys.exit(f"FAIL {tool} ended with {result.returncode}: {result.stderr.strip()[-300:]}")
    commands = set()
    methods = set()
    usage = {}
    current = None
    for line in result.stdout.splitlines():
        if line.startswith("@@commands "):
            commands |= set(line.split()[1:])
        elif line.startswith("@@methods "):
            # Object methods are wrapped as CLASS_METHOD in the database's and the timer's namespaces.
            methods |= {word.split("::")[-1].split("_", 1)[1] for word in line.split()[1:] if "_" in word.split("::")[-1]}
        elif line.startswith("@@help "):
            current = line.split()[1]
            usage[current] = ""
        elif current is not None:
            usage[current] += line + "\n"
    if not commands or not methods:
        sys.exit(f"FAIL {tool} listed no commands or methods")
    return commands, methods, usage


def flags_of(name, text):
    """The options in the usage paragraph that starts with the command's name."""
    flags = set()
    block = []
    taking = False
    for line in text.splitlines():
        if re.match(rf"^{re.escape(name)}(\s|$)", line):
            taking = True
        elif taking and not line.startswith(" "):
            break
        if taking:
            block.append(line)
    for flag in re.findall(r"\[?(-[A-Za-z_]\w*)", " ".join(block)):
        flags.add(flag)
    return flags, bool(block)


def logical_lines(path):
    """Lines without comments, with continuations joined, and their first line numbers."""
    joined = []
    text = ""
    start = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not text and line.lstrip().startswith("#"):
            continue
        if start is None:
            start = number
        if line.endswith("\\"):
            text += line[:-1] + " "
            continue
        joined.append((start, text + line))
        text = ""
        start = None
    if text:
        joined.append((start, text))
    return joined


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="OpenROAD's executable")
    parser.add_argument("--tool", required=True, help="the layout tool's executable")
    parser.add_argument("--report", required=True)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    uses = []
    names = set()
    for file_name in args.files:
        path = pathlib.Path(file_name)
        for number, line in logical_lines(path):
            for word in WORD.findall(line):
                if not word.startswith("-"):
                    names.add(word)
            uses.append((file_name, number, line))
    if not uses:
        sys.exit("FAIL no script lines read")

    tool_commands, tool_methods, tool_usage = tool_help(args.tool, sorted(names))
    reference_commands, reference_methods, reference_usage = tool_help(args.reference, sorted(names))

    # Commands with a help paragraph in either tool are the tools' own, not Tcl's.
    known = {}
    for name in sorted(names & (tool_commands | reference_commands)):
        tool_flags, tool_found = flags_of(name, tool_usage.get(name, ""))
        reference_flags, reference_found = flags_of(name, reference_usage.get(name, ""))
        if tool_found or reference_found:
            known[name] = (tool_found, tool_flags, reference_found, reference_flags)
        elif "::" in name:
            # No usage to compare: the command must exist in both, and its options are read by hand.
            known[name] = (name in tool_commands, None, name in reference_commands, None)

    findings = []
    loose = []
    counts = {"lines": 0, "commands": 0, "options": 0, "methods": 0}
    for file_name, number, line in uses:
        counts["lines"] += 1
        # Each bracket or brace opens a command of its own; its first word names it.
        frames = [[None, True, "["]]
        for token in TOKEN.findall(line):
            if token in "[{":
                frames.append([None, True, token])
                continue
            if token in "]}":
                if len(frames) > 1:
                    frames.pop()
                continue
            if token == ";":
                frames[-1] = [None, True, frames[-1][2]]
                continue
            frame = frames[-1]
            first = frame[1]
            frame[1] = False
            if first and token.startswith("$") and frame[2] == "[":
                frame[0] = "$"
                continue
            if frame[0] == "$":
                frame[0] = None
                counts["methods"] += 1
                if re.fullmatch(r"[a-z]\w*", token) and token not in reference_methods:
                    where = "layout tool only" if token in tool_methods else "neither"
                    findings.append(f"{file_name}:{number} method {token} ({where})")
                continue
            if first and token == "list":
                frame[1] = True
                continue
            if first and token in known:
                frame[0] = token
                counts["commands"] += 1
                if not known[token][2]:
                    findings.append(f"{file_name}:{number} command {token} "
                                    f"({'layout tool only' if known[token][0] else 'neither'})")
                continue
            if not token.startswith("-") or not re.match(r"-[A-Za-z_]", token):
                continue
            command = frame[0]
            if command is None:
                loose.append(f"{file_name}:{number} option {token} outside a tool command")
                continue
            counts["options"] += 1
            tool_found, tool_flags, reference_found, reference_flags = known[command]
            if reference_flags is None:
                loose.append(f"{file_name}:{number} option {token} of {command}, which has no usage")
                continue
            if reference_found and token not in reference_flags:
                where = "layout tool only" if token in tool_flags else "neither"
                findings.append(f"{file_name}:{number} {command} {token} ({where})")

    with open(args.report, "w") as report:
        report.write(f"files {len(args.files)} lines {counts['lines']} tool_commands {len(known)} "
                     f"command_uses {counts['commands']} option_uses {counts['options']} method_uses {counts['methods']}\n")
        for line in loose:
            report.write(f"read {line}\n")
        for line in findings:
            report.write(f"FAIL {line}\n")
        report.write("FAIL\n" if findings else "PASS\n")
    print(open(args.report).read(), end="")
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())
