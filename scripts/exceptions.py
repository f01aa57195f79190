#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

EXCEPTIONS = ('set_false_path', 'set_multicycle_path', 'set_max_delay', 'set_min_delay', 'set_clock_groups',
              'set_case_analysis', 'set_logic_zero', 'set_logic_one', 'set_logic_dc', 'set_disable_timing')
CONSTANTS = ('set_case_analysis', 'set_logic_zero', 'set_logic_one', 'set_logic_dc', 'set_disable_timing')
PATH_OPTIONS = ('-from', '-rise_from', '-fall_from', '-through', '-rise_through', '-fall_through',
                '-to', '-rise_to', '-fall_to')

# Flags, options that take a value, and the number of plain arguments of each command
PATH_FLAGS = ('-rise', '-fall', '-reset_path')
GRAMMAR = {
    'set_false_path': (('-setup', '-hold') + PATH_FLAGS, PATH_OPTIONS, 0),
    'set_multicycle_path': (('-setup', '-hold', '-start', '-end') + PATH_FLAGS, PATH_OPTIONS, 1),
    'set_max_delay': (('-ignore_clock_latency', '-probe') + PATH_FLAGS, PATH_OPTIONS, 1),
    'set_min_delay': (('-ignore_clock_latency', '-probe') + PATH_FLAGS, PATH_OPTIONS, 1),
    'set_clock_groups': (('-logically_exclusive', '-physically_exclusive', '-asynchronous', '-allow_paths'),
                         ('-name', '-group', '-comment'), 0),
    'set_case_analysis': ((), (), 2),
    'set_logic_zero': ((), (), 1),
    'set_logic_one': ((), (), 1),
    'set_logic_dc': ((), (), 1),
    'set_disable_timing': ((), ('-from', '-to'), 1),
}
CASE_VALUES = ('0', '1', 'zero', 'one', 'rise', 'rising', 'fall', 'falling')
SOURCE_BESIDE = re.compile(r'^source\s+\[file join \[file dirname \[info script\]\] (\S+)\]$')
SOURCE_PATH = re.compile(r'^source\s+(\S+)$')
LABEL = re.compile(r'^[^a-z]*$')


class ParseError(Exception):
    pass


class TimingException:
    def __init__(self, path, line, text, reason):
        self.path = path
        self.line = line
        self.text = text
        self.reason = reason
        self.words = tcl_words(text)
        self.command = self.words[0]
        fault = grammar_fault(self.words)
        if fault:
            raise ParseError(f'{path}:{line}: {self.command}: {fault}')


def grammar_fault(words):
    """What keeps a command from being read as written, or None. Unknown options and misplaced values are
    refused here, because the timing session records path exceptions without applying them."""
    flags, options, count = GRAMMAR[words[0]]
    values = []
    index = 1
    while index < len(words):
        word = words[index]
        if word in options or word == '-comment':
            if index + 1 >= len(words) or words[index + 1].startswith('-'):
                return f'{word} has no value'
            index += 2
            continue
        if word.startswith('-') and not re.fullmatch(r'-[0-9.]+', word):
            if word not in flags:
                return f'unknown option {word}'
        else:
            values.append(word)
        index += 1
    if len(values) != count:
        return f'takes {count} plain arguments, given {len(values)} ({" ".join(values) or "none"})'
    if words[0] in ('set_max_delay', 'set_min_delay', 'set_multicycle_path') and not literal_number(values[0]):
        return f'{values[0]} is not a number'
    if words[0] == 'set_case_analysis' and values[0] not in CASE_VALUES:
        return f'{values[0]} is not a case value'
    if words[0] == 'set_clock_groups' and '-group' not in words:
        return 'no -group'
    return None


def literal_number(word):
    try:
        float(word)
    except ValueError:
        return word.startswith('$')
    return True


# TCL TEXT
def tcl_words(text):
    """Splits one command into its words, keeping braces, brackets and quotes whole."""
    words = []
    current = ''
    depth = 0
    quoted = False
    escaped = False
    for char in text.replace('\\\n', ' '):
        if escaped:
            current += char
            escaped = False
            continue
        if char == '\\':
            current += char
            escaped = True
            continue
        if char in '{[':
            depth += 1
        elif char in '}]':
            depth -= 1
        elif char == '"' and depth == 0:
            quoted = not quoted
        if char.isspace() and depth == 0 and not quoted:
            if current:
                words.append(current)
            current = ''
            continue
        current += char
    if depth != 0 or quoted:
        raise ParseError(f'unbalanced braces, brackets or quotes in: {text}')
    if current:
        words.append(current)
    return words


def balance(text):
    depth = 0
    escaped = False
    for char in text:
        if escaped:
            escaped = False
        elif char == '\\':
            escaped = True
        elif char in '{[':
            depth += 1
        elif char in '}]':
            depth -= 1
    return depth


def split_comment(line):
    """The code of a line and its trailing ';#' comment."""
    if ';#' in line:
        code, comment = line.split(';#', 1)
        return code.rstrip(), comment.strip()
    return line.rstrip(), ''


def written_reason(lines, index, trailing):
    """The comment on the command's own line, or else the comment lines right above it, without labels."""
    if trailing:
        return trailing
    above = []
    row = index - 1
    while row >= 0 and lines[row].strip().startswith('#'):
        above.insert(0, lines[row].strip().lstrip('#').strip())
        row -= 1
    sentences = [text for text in above if text and not LABEL.match(text)]
    return ' '.join(sentences)


# SDC FILES
def read_sdc(path, found, seen):
    """Collects the exceptions of an SDC file and of the SDC files that it sources."""
    path = path.resolve()
    if path in seen:
        raise ParseError(f'{path} is sourced twice')
    seen.add(path)
    if not path.is_file():
        raise ParseError(f'{path} does not exist')
    lines = path.read_text().splitlines()
    depth = 0
    index = 0
    while index < len(lines):
        line = lines[index]
        stripped = line.strip()
        if not stripped or stripped.startswith('#'):
            index += 1
            continue
        code, trailing = split_comment(stripped)
        first = code.split()[0]
        if first in EXCEPTIONS:
            start = index
            text = code
            while text.endswith('\\') or balance(text) > 0:
                index += 1
                if index >= len(lines):
                    raise ParseError(f'{path}:{start + 1}: {first} does not end')
                more, more_trailing = split_comment(lines[index].strip())
                text = (text[:-1] if text.endswith('\\') else text) + ' ' + more
                trailing = trailing or more_trailing
            found.append(TimingException(path, start + 1, text, written_reason(lines, start, trailing)))
            index += 1
            continue
        for command in EXCEPTIONS:
            if re.search(rf'(^|[\s;\[{{]){command}\b', code):
                raise ParseError(f'{path}:{index + 1}: {command} does not begin its line, so its reason can\'t be '
                                 'found')
        if first == 'source':
            beside = SOURCE_BESIDE.match(code)
            plain = SOURCE_PATH.match(code)
            if beside:
                target = path.parent / beside.group(1)
            elif plain and '[' not in plain.group(1) and '$' not in plain.group(1):
                target = Path(plain.group(1))
                if not target.is_absolute():
                    target = ROOT / target
            else:
                raise ParseError(f'{path}:{index + 1}: can\'t resolve: {code}')
            # Only constraint files are followed. A sourced Tcl helper holds procedures, not constraints.
            if target.suffix == '.sdc':
                read_sdc(target, found, seen)
            elif not target.is_file():
                raise ParseError(f'{path}:{index + 1}: {target} does not exist')
        depth += balance(code)
        index += 1
    if depth != 0:
        raise ParseError(f'{path}: braces or brackets do not balance')


def modes(args):
    config = tomllib.loads((ROOT / args.config).read_text())
    found = {}
    for mode in config.get('mode', []):
        found[mode['name']] = [ROOT / sdc for sdc in mode['sdc']]
    for extra in args.mode:
        if '=' not in extra:
            raise ParseError(f'--mode takes NAME=FILE[,FILE]: {extra}')
        name, files = extra.split('=', 1)
        found[name] = [ROOT / sdc for sdc in files.split(',')]
    if not found:
        raise ParseError(f'{args.config} names no mode')
    return found


def kit_liberty(kit):
    values = {}
    for line in Path(kit).read_text().splitlines():
        match = re.match(r'^(\w+)\s*:?=\s*(.*)$', line)
        if match:
            values[match.group(1)] = match.group(2).split()
    libraries = values.get('KIT_LIB_SLOW', []) + values.get('KIT_MACRO_LIB_SLOW', [])
    if not values.get('KIT_LIB_SLOW'):
        raise ParseError(f'{kit} has no KIT_LIB_SLOW')
    return libraries


# TIMING SESSION
# Path exceptions are recorded and left out, so that every path they would change stays visible. Case analysis and
# disabled arcs are applied, because they decide which paths exist in the mode.
SESSION = r'''
namespace eval ::exceptions { variable calls {} }
foreach command {@EXCEPTIONS@} {
  rename ::$command ::exceptions::applied_$command
  set applied [expr {$command in {@CONSTANTS@}}]
  proc ::$command {args} [string map [list @NAME $command @APPLIED $applied] {
    set caller [info frame -1]
    set file [expr {[dict exists $caller file] ? [dict get $caller file] : ""}]
    set line [expr {[dict exists $caller line] ? [dict get $caller line] : 0}]
    lappend ::exceptions::calls [list @NAME $file $line $args]
    if {@APPLIED} { ::exceptions::applied_@NAME {*}$args }
  }]
}

# Unconstrained paths also end at pins where a constant stops them. Only pins with a timing check, and outputs,
# are counted.
proc ::exceptions::is_check {pin} {
  if {[$pin is_top_level_port]} { return 1 }
  foreach vertex [$pin vertices] {
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] in {setup hold recovery removal}} {
        $edges finish
        return 1
      }
    }
    $edges finish
  }
  return 0
}

proc ::exceptions::timed {pins} {
  set found {}
  foreach pin $pins {
    if {[is_check $pin]} { dict set found [get_full_name $pin] 1 }
  }
  dict keys $found
}

proc ::exceptions::ends {options side} {
  timed [lmap end [find_timing_paths {*}$options -path_delay $side -unconstrained -group_path_count 100000000 \
      -endpoint_path_count 1] { $end pin }]
}

proc ::exceptions::fanout {objects} {
  timed [get_fanout -from $objects -endpoints_only -flat -trace_arcs all]
}

proc ::exceptions::covered {command arguments} {
  set options {}
  set flags {}
  set values {}
  set groups {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word in {@PATH_OPTIONS@}} {
      lappend options $word [lindex $arguments [incr index]]
    } elseif {$word in {-comment -name}} {
      incr index
    } elseif {$word eq "-group"} {
      lappend groups [lindex $arguments [incr index]]
    } elseif {[string match -* $word] && ![string is double $word]} {
      lappend flags $word
    } else {
      lappend values $word
    }
  }
  switch $command {
    set_case_analysis { return [fanout [lindex $values end]] }
    set_logic_zero - set_logic_one - set_logic_dc { return [fanout [lindex $values end]] }
    set_disable_timing {
      set pins {}
      foreach object [lindex $values end] {
        if {[catch {get_pins -of_objects $object -filter "direction == output"} outputs]} {
          lappend pins $object
        } else {
          lappend pins {*}$outputs
        }
      }
      return [fanout $pins]
    }
    set_clock_groups {
      set found {}
      foreach from $groups {
        foreach to $groups {
          if {$from ne $to} { lappend found {*}[ends [list -from $from -to $to] min_max] }
        }
      }
      return [lsort -unique $found]
    }
    set_max_delay { return [ends $options max] }
    set_min_delay { return [ends $options min] }
    set_multicycle_path { return [ends $options [expr {"-hold" in $flags ? "min" : "max"}]] }
    set_false_path {
      set side min_max
      if {"-setup" in $flags && "-hold" ni $flags} { set side max }
      if {"-hold" in $flags && "-setup" ni $flags} { set side min }
      return [ends $options $side]
    }
  }
  error "no coverage rule for $command"
}

if {[catch {
  foreach library {@LIBERTY@} { read_liberty $library }
  read_verilog {@NETLIST@}
  link_design {@TOP@}
  read_spef {@SPEF@}
  set ::clock_tree_built 1
  # Sourced rather than read, so that the top file's commands keep their lines too
  foreach sdc {@SDC@} { source $sdc }

  set checks [expr {[llength [::exceptions::timed [get_pins -hierarchical * -filter "direction == input"]]] + \
    [llength [all_outputs]]}]
  set output [open {@RESULT@} w]
  puts $output "endpoints\t$checks"
  set number 0
  foreach call $::exceptions::calls {
    lassign $call command file line arguments
    set ends [lsort [::exceptions::covered $command $arguments]]
    puts $output "call\t$number\t$command\t$file\t$line\t[llength $ends]"
    foreach end $ends { puts $output "end\t$number\t$end" }
    incr number
  }
  puts $output "done"
  close $output
} message]} {
  puts stderr "exceptions: $message"
  exit 1
}
'''


def tcl_list(items):
    return ' '.join('{' + str(item) + '}' for item in items)


def measure(args, mode, sdc_files, libraries, work):
    script = work / f'{mode}.tcl'
    result = work / f'{mode}.tsv'
    log = work / f'{mode}.log'
    if result.exists():
        result.unlink()
    text = SESSION
    for key, value in (('@EXCEPTIONS@', ' '.join(EXCEPTIONS)), ('@CONSTANTS@', ' '.join(CONSTANTS)),
                       ('@PATH_OPTIONS@', ' '.join(PATH_OPTIONS)), ('@LIBERTY@', tcl_list(libraries)),
                       ('@NETLIST@', Path(args.netlist).resolve()), ('@TOP@', args.top),
                       ('@SPEF@', Path(args.spef).resolve()), ('@SDC@', tcl_list(sdc_files)),
                       ('@RESULT@', result.resolve())):
        text = text.replace(key, str(value))
    script.write_text(text)
    command = [args.sta, '-no_init', '-no_splash', '-threads', str(args.threads), '-exit', str(script.resolve())]
    with open(log, 'w') as handle:
        status = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0 or not result.exists():
        tail = log.read_text().splitlines()[-5:]
        raise ParseError(f'the timing session of mode {mode} failed (exit {status}, {log}): ' + ' | '.join(tail))
    rows = result.read_text().splitlines()
    if not rows or rows[-1] != 'done':
        raise ParseError(f'{result} ends early')
    endpoints = None
    calls = {}
    for row in rows[:-1]:
        fields = row.split('\t')
        if fields[0] == 'endpoints' and len(fields) == 2:
            endpoints = int(fields[1])
        elif fields[0] == 'call' and len(fields) == 6:
            calls[fields[1]] = {'command': fields[2], 'file': fields[3], 'line': int(fields[4]),
                                'count': int(fields[5]), 'ends': []}
        elif fields[0] == 'end' and len(fields) == 3 and fields[1] in calls:
            calls[fields[1]]['ends'].append(fields[2])
        else:
            raise ParseError(f'{result}: can\'t read: {row}')
    if endpoints is None:
        raise ParseError(f'{result} gives no endpoint count')
    for call in calls.values():
        if call['count'] != len(call['ends']):
            raise ParseError(f'{result}: call at {call["file"]}:{call["line"]} lists {len(call["ends"])} of '
                             f'{call["count"]} endpoints')
    return endpoints, list(calls.values())


# REPORT
def shown(path):
    try:
        return str(path.relative_to(ROOT))
    except ValueError:
        return str(path)


def describe(exception):
    """The objects of an exception as written: its path options, or the pins or groups that it names."""
    parts = []
    words = iter(exception.words[1:])
    for word in words:
        if word in PATH_OPTIONS or word == '-group':
            parts.append(f'{word.lstrip("-")} {next(words, "")}')
        else:
            parts.append(word)
    return ' '.join(parts)


def main():
    parser = argparse.ArgumentParser(description='Lists each timing exception with the endpoints that it covers.')
    parser.add_argument('--config', default='signoff/bicske_sync.toml')
    parser.add_argument('--mode', action='append', default=[], help='NAME=FILE[,FILE], beside the configured modes')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--spef', required=True)
    parser.add_argument('--kit', default='build/synth/kit/kit.mk')
    parser.add_argument('--top', default='bicske_sync')
    parser.add_argument('--sta', default='sta')
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--examples', type=int, default=3)
    parser.add_argument('--work', required=True)
    parser.add_argument('--out')
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    report = []
    failures = []

    try:
        mode_files = modes(args)
        libraries = kit_liberty(ROOT / args.kit)
        for path in (Path(args.netlist), Path(args.spef), *map(Path, libraries)):
            if not path.is_file():
                raise ParseError(f'{path} does not exist')
        parsed = {}
        for mode, sdc_files in mode_files.items():
            found = []
            seen = set()
            for sdc in sdc_files:
                read_sdc(sdc, found, seen)
            parsed[mode] = found
    except (ParseError, OSError, tomllib.TOMLDecodeError, KeyError) as error:
        print(f'EXCEPTIONS REPORT FAIL: {error}')
        return 1

    report.append(f'Timing exceptions of {args.top} on {args.netlist}, slow corner')
    report.append('Endpoints are the pins with a setup, hold, recovery or removal check, and the outputs. An '
                  'exception covers the endpoints of the paths that it matches, found with every path exception '
                  'lifted and the mode\'s case analysis in force. Case analysis covers the endpoints in the fanout '
                  'of its pins.')
    every_mode = set()
    total_exceptions = 0
    for mode, found in parsed.items():
        try:
            endpoints, calls = measure(args, mode, mode_files[mode], libraries, work)
        except ParseError as error:
            failures.append(str(error))
            continue
        by_place = {(str(exception.path), exception.line): exception for exception in found}
        measured = {}
        for call in calls:
            key = (str(Path(call['file']).resolve()) if call['file'] else '', call['line'])
            if key not in by_place:
                failures.append(f'mode {mode}: {call["command"]} at {call["file"]}:{call["line"]} was applied but '
                                'is not on a line of its own in the SDC files')
                continue
            if key in measured:
                failures.append(f'mode {mode}: {shown(Path(key[0]))}:{key[1]} was applied twice')
                continue
            measured[key] = call
        for key, exception in by_place.items():
            if key not in measured:
                failures.append(f'mode {mode}: {shown(exception.path)}:{exception.line}: {exception.command} was '
                                'never applied')

        covered = set()
        for call in measured.values():
            covered.update(call['ends'])
        every_mode.update(f'{mode}:{end}' for end in covered)
        total_exceptions += len(found)
        names = ', '.join(shown(path) for path in mode_files[mode])
        report.append('')
        report.append(f'MODE {mode} ({names}): {len(found)} exceptions cover {len(covered)} of {endpoints} '
                      'endpoints')
        for number, exception in enumerate(found, 1):
            call = measured.get((str(exception.path), exception.line))
            report.append(f'  {number}. {exception.command}  {shown(exception.path)}:{exception.line}')
            report.append(f'     on: {describe(exception)}')
            report.append(f'     reason: {exception.reason or "(none)"}')
            if call is None:
                report.append('     endpoints: not measured')
                continue
            examples = ', '.join(call['ends'][:args.examples])
            report.append(f'     endpoints: {call["count"]}' + (f' ({examples})' if examples else ''))

    report.append('')
    lines = {(exception.path, exception.line) for found in parsed.values() for exception in found}
    report.append(f'ALL MODES: {total_exceptions} exceptions on {len(lines)} lines cover {len(every_mode)} endpoints '
                  'summed over the modes')
    for failure in dict.fromkeys(failures):
        report.append(f'FAIL {failure}')
    if failures:
        report.append(f'EXCEPTIONS REPORT FAIL: {len(set(failures))} faults in reading or measuring the exceptions')
    else:
        report.append(f'exceptions report written: {total_exceptions} exceptions of the modes {", ".join(parsed)} '
                      'with the endpoints that each covers; sign-off judges their reasons')
    text = '\n'.join(report) + '\n'
    print(text, end='')
    if args.out:
        Path(args.out).write_text(text)
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
