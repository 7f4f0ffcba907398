#!/usr/bin/env python3
"""Patch of the revision, mapped onto the spare cells.

module: the new logic of patch.txt as a Verilog module of plain assignments,
for synthesis onto the spare types.
edits: the mapped module, the new registers and the changed loads as one
list of edits that the layout script carries out with spares.
"""
import json
import re
import sys


def tcl_words(text):
    """Split one line of a Tcl list into words, keeping braced words as text."""
    words = []
    i = 0
    while i < len(text):
        if text[i].isspace():
            i += 1
            continue
        if text[i] == '{':
            depth = 1
            j = i + 1
            while depth:
                if text[j] == '{':
                    depth += 1
                elif text[j] == '}':
                    depth -= 1
                j += 1
            words.append(text[i + 1:j - 1])
            i = j
        else:
            j = i
            word = ''
            while j < len(text) and not text[j].isspace():
                if text[j] == '\\' and j + 1 < len(text):
                    word += text[j + 1]
                    j += 2
                    continue
                word += text[j]
                j += 1
            words.append(word)
            i = j
    return words


def tcl_quote(word):
    if word and not re.search(r'[\s{}"\\\[\]$;]', word):
        return word
    return '{' + word + '}'


def tcl_list(words):
    return ' '.join(tcl_quote(w) for w in words)


def read_patch(path):
    loads, cells, ports = [], [], []
    for line in open(path):
        words = tcl_words(line)
        if not words:
            continue
        if words[0] == 'load':
            loads.append((words[1], words[2], tuple(tcl_words(words[3]))))
        elif words[0] == 'cell':
            pins = tcl_words(words[3])
            cells.append((words[1], words[2], {pins[k]: tuple(tcl_words(pins[k + 1])) for k in range(0, len(pins), 2)}))
        elif words[0] == 'port':
            ports.append((words[1], tuple(tcl_words(words[2]))))
        else:
            raise SystemExit(f'unknown patch line: {line.strip()}')
    return loads, cells, ports


def liberty_functions(path, masters):
    """Output pins and Boolean functions of each combinational master."""
    text = open(path).read()
    functions = {}
    for master in masters:
        start = text.find(f'cell ("{master}")')
        if start < 0:
            raise SystemExit(f'{master} is not in {path}')
        end = text.find('\n    cell (', start + 1)
        body = text[start:end if end > 0 else len(text)]
        found = re.findall(r'pin \("(\w+)"\) \{[^{}]*?direction : "output";[^{}]*?function : "([^"]+)"', body, re.S)
        if not found:
            found = re.findall(r'pin \("(\w+)"\) \{.*?function : "([^"]+)"', body, re.S)
        if not found:
            raise SystemExit(f'{master}: no output function')
        functions[master] = found
    return functions


def verilog_expression(function, inputs):
    expression = function.replace('!', '~').replace('*', '&').replace('+', '|')
    return re.sub(r'\b([A-Z]\w*)\b', lambda m: inputs[m.group(1)], expression)


def is_flop(master):
    return re.search(r'__s?e?df', master) is not None


def make_module(patch_path, liberty_path, module_path, map_path):
    loads, cells, ports = read_patch(patch_path)
    logic = [c for c in cells if not is_flop(c[1])]
    logic_names = {c[0] for c in logic}
    functions = liberty_functions(liberty_path, sorted({c[1] for c in logic}))

    inputs = {}
    outputs = {}

    order = {name: index for index, name in enumerate(sorted(logic_names))}

    def source(signal):
        if signal[0] == 'new' and signal[1] in logic_names:
            return f'n_{order[signal[1]]}_{signal[2]}'
        if signal[0] == 'const':
            return "1'b" + signal[1]
        if signal[0] == 'none':
            raise SystemExit('a pin of the patch has no driver')
        key = ' '.join(signal)
        if key not in inputs:
            inputs[key] = f'in_{len(inputs)}'
        return inputs[key]

    def sink(signal):
        if signal[0] == 'new' and signal[1] in logic_names:
            key = ' '.join(signal)
            if key not in outputs:
                outputs[key] = f'out_{len(outputs)}'

    lines = []
    for name, master, pins in logic:
        operands = {pin: source(signal) for pin, signal in pins.items()}
        for output, function in functions[master]:
            lines.append(f'  assign {source(("new", name, output))} = {verilog_expression(function, operands)};')
    for inst, pin, signal in loads:
        sink(signal)
        source(signal)
    for name, master, pins in cells:
        if is_flop(master):
            for pin, signal in pins.items():
                if pin != 'CLK':
                    sink(signal)
                    source(signal)
    for port, signal in ports:
        sink(signal)
        source(signal)

    internal = sorted({w for line in lines for w in re.findall(r'\bn_\d+_\w+?\b', line)})
    with open(module_path, 'w') as stream:
        stream.write('// generated by flow/eco_map.py from the patch of the revision\n')
        names = list(inputs.values()) + list(outputs.values())
        stream.write(f'module eco_patch ({", ".join(names)});\n')
        for name in inputs.values():
            stream.write(f'  input {name};\n')
        for name in outputs.values():
            stream.write(f'  output {name};\n')
        for name in internal:
            stream.write(f'  wire {name};\n')
        stream.write('\n'.join(lines) + '\n')
        for key, name in outputs.items():
            signal = key.split(' ')
            stream.write(f'  assign {name} = {source(tuple(signal))};\n')
        stream.write('endmodule\n')
    json.dump({'inputs': inputs, 'outputs': outputs}, open(map_path, 'w'), indent=1)
    print(f'patch module: {len(logic)} cells, {len(inputs)} inputs, {len(outputs)} outputs, '
          f'{sum(1 for c in cells if is_flop(c[1]))} registers')
    return inputs, outputs, cells


def write_constraints(times_path, inputs, outputs, cells, period, sdc_path):
    """Port delays of the patch from the base's arrival and required times.

    A base signal that the patch reads arrives when the base timing says, a new
    register's output after its clock to output delay, and a feature input
    after its input delay. An output that drives base pins is due by the
    earliest required time among them, and one that drives a new register's
    data pin by the clock less the register's setup time and the uncertainty."""
    arrival, required = {}, {}
    for line in open(times_path):
        words = tcl_words(line)
        if words[0] == 'arrival':
            arrival[' '.join(tcl_words(words[1]))] = float(words[2])
        elif words[0] == 'required':
            key = ' '.join(tcl_words(words[1]))
            required[key] = min(required.get(key, float(words[2])), float(words[2]))
    for name, master, pins in cells:
        if is_flop(master):
            for pin, signal in pins.items():
                if pin == 'D':
                    key = ' '.join(signal)
                    required[key] = min(required.get(key, period), period - REGISTER_SETUP)
    lines = [f'create_clock -name patch -period {period}']
    for key, name in inputs.items():
        kind = key.split(' ')[0]
        if key in arrival:
            delay = arrival[key]
        elif kind == 'new':
            delay = REGISTER_OUTPUT
        elif kind == 'port':
            delay = FEATURE_INPUT
        else:
            delay = 0.0
        lines.append(f'set_input_delay {max(delay, 0.0):.3f} -clock patch [get_ports {name}]')
    for key, name in outputs.items():
        delay = period - required.get(key, period)
        lines.append(f'set_output_delay {max(delay, 0.0):.3f} -clock patch [get_ports {name}]')
    with open(sdc_path, 'w') as stream:
        stream.write('# generated by flow/eco_map.py from the base timing at the edges of the patch\n')
        stream.write('\n'.join(lines) + '\n')


def read_mapped(path):
    """Instances and assignments of the mapped module."""
    text = open(path).read()
    text = re.sub(r'//.*', '', text)
    body = text[text.index(';') + 1:text.rindex('endmodule')]
    instances = []
    assigns = {}
    for statement in body.split(';'):
        statement = ' '.join(statement.split())
        if not statement or re.match(r'^(input|output|wire|inout)\b', statement):
            continue
        match = re.match(r'^assign (\S+) = (\S+)$', statement)
        if match:
            assigns[match.group(1)] = match.group(2)
            continue
        match = re.match(r'^(\S+) (\S+) \((.*)\)$', statement)
        if not match:
            raise SystemExit(f'unread statement in the mapped patch: {statement}')
        pins = dict(re.findall(r'\.(\w+)\(\s*([^()]*?)\s*\)', match.group(3)))
        instances.append((match.group(2), match.group(1), pins))
    return instances, assigns


def make_edits(patch_path, map_path, mapped_path, liberty_path, edits_path):
    loads, cells, ports = read_patch(patch_path)
    ports_map = json.load(open(map_path))
    instances, assigns = read_mapped(mapped_path)
    outputs_of = {}
    text = open(liberty_path).read()
    for master in {m for _, m, _ in instances if not m.endswith('__conb_1')}:
        start = text.find(f'cell ("{master}")')
        end = text.find('\n    cell (', start + 1)
        outputs_of[master] = set(re.findall(r'pin \("(\w+)"\) \{\s*direction : "output"', text[start:end]))
        if not outputs_of[master]:
            outputs_of[master] = set(re.findall(r'pin \("(\w+)"\) \{[^{}]*?direction : "output"', text[start:end], re.S))

    input_signal = {name: key.split(' ') for key, name in ports_map['inputs'].items()}
    # tie cells of the mapped patch stand for constants, which the spare ties give
    driver = {}
    ties = [instance for instance in instances if instance[1].endswith('__conb_1')]
    instances = [instance for instance in instances if not instance[1].endswith('__conb_1')]
    for name, master, pins in ties:
        for pin, net in pins.items():
            driver[net] = ['const', '1' if pin == 'HI' else '0']
    for index, (name, master, pins) in enumerate(instances):
        for pin, net in pins.items():
            if pin in outputs_of[master]:
                driver[net] = ['gate', f'g{index}', pin]

    def resolve(net, depth=0):
        net = net.strip()
        if depth > 20:
            raise SystemExit(f'assignment loop at {net}')
        if net in ("1'b0", "1'h0", "0"):
            return ['const', '0']
        if net in ("1'b1", "1'h1", "1"):
            return ['const', '1']
        if net in driver:
            return driver[net]
        if net in input_signal:
            signal = input_signal[net]
            return ['flop', signal[1], signal[2]] if signal[0] == 'new' else signal
        if net in assigns:
            return resolve(assigns[net], depth + 1)
        raise SystemExit(f'net {net} of the mapped patch has no driver')

    def patch_signal(signal):
        key = ' '.join(signal)
        if key in ports_map['outputs']:
            return resolve(ports_map['outputs'][key])
        if signal[0] == 'new':
            return ['flop', signal[1], signal[2]]
        return list(signal)

    with open(edits_path, 'w') as stream:
        for index, (name, master, pins) in enumerate(instances):
            words = []
            for pin, net in sorted(pins.items()):
                if pin not in outputs_of[master]:
                    words += [pin, tcl_list(resolve(net))]
            stream.write(tcl_list(['gate', f'g{index}', master, tcl_list(words)]) + '\n')
        for name, master, pins in cells:
            if not is_flop(master):
                continue
            words = []
            for pin, signal in sorted(pins.items()):
                words += [pin, tcl_list(list(signal) if pin == 'CLK' else patch_signal(signal))]
            stream.write(tcl_list(['flop', name, master, tcl_list(words)]) + '\n')
        for inst, pin, signal in loads:
            stream.write(tcl_list(['load', inst, pin, tcl_list(patch_signal(signal))]) + '\n')
        for port, signal in ports:
            stream.write(tcl_list(['port', port, tcl_list(patch_signal(signal))]) + '\n')
    counts = {}
    for _, master, _ in instances:
        counts[master] = counts.get(master, 0) + 1
    for _, master, _ in cells:
        if is_flop(master):
            counts[master] = counts.get(master, 0) + 1
    with open(edits_path.rsplit('.', 1)[0] + '_need.txt', 'w') as stream:
        for master, count in sorted(counts.items(), key=lambda item: (-item[1], item[0])):
            stream.write(f'{master} {count}\n')
    print(f'mapped patch: {len(instances)} gates, {len(loads)} loads changed')


# the clock of the patch's constraints and the delays at its register and
# feature ports, at the slow corner
PERIOD = 9.62
REGISTER_OUTPUT = 1.0
REGISTER_SETUP = 1.0
FEATURE_INPUT = 3.9

if __name__ == '__main__':
    if sys.argv[1] == 'module':
        inputs, outputs, cells = make_module(*sys.argv[2:6])
        if len(sys.argv) > 7:
            write_constraints(sys.argv[6], inputs, outputs, cells, PERIOD, sys.argv[7])
    elif sys.argv[1] == 'edits':
        make_edits(*sys.argv[2:7])
    else:
        raise SystemExit('usage: eco_map.py module PATCH LIBERTY MODULE MAP [TIMES SDC] | edits PATCH MAP MAPPED LIBERTY EDITS')
