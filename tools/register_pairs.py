import json, os, re, sys
from collections import Counter, defaultdict

CELL = re.compile(r'\n  (\w+) (\\\S+ |\w\S*) \((.*?)\);', re.S)
PIN = re.compile(r'\.(\w+)\(([^()]*)\)')


def sequential(cell_type):
    return cell_type.startswith(('DFF', 'ICG', 'DHL', 'DLL', 'SDF', 'ASYNC'))


def read(path):
    text = open(path).read()
    return text, [(m.start(), m.end(), m.group(1), m.group(2).strip().lstrip('\\'), dict(PIN.findall(m.group(3))))
                  for m in CELL.finditer(text)]


def escaped(name):
    return name if re.fullmatch(r'[A-Za-z_]\w*', name) else '\\' + name + ' '


def table(path):
    renames, reasons = [], []
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith('#'):
            continue
        if line.startswith('rename '):
            pattern, equals, replacement = line[len('rename '):].partition(' = ')
            if not equals:
                sys.exit(f'{path}:{number}: cannot parse: {line}')
            renames.append((pattern, replacement))
            continue
        fields = line.split(' :: ')
        if len(fields) != 4 or fields[0] not in ('data', 'gate', 'replaced', 'added'):
            sys.exit(f'{path}:{number}: cannot parse: {line}')
        reasons.append((fields[0], re.compile(fields[1]), fields[2], fields[3]))
    return renames, reasons


def reasons():
    return table(sys.argv[-1])[1]


def explain(kind, name):
    for table_kind, pattern, module, reason in reasons():
        if table_kind == kind and pattern.search(name):
            return module, reason
    return None, None


def cut(old_path, new_path, out_dir):
    # pair by name after the renames; cut what has no partner into free inputs of both netlists
    renames = table(sys.argv[-1])[0]
    designs = {'old': read(old_path), 'new': read(new_path)}
    names = {}
    for role, (_, cells) in designs.items():
        names[role] = []
        for cell in cells:
            name = cell[3]
            if role == 'new':
                for pattern, replacement in renames:
                    name = re.sub(pattern, replacement, name)
            names[role].append(name)
    seq = {role: {n for c, n in zip(designs[role][1], names[role]) if sequential(c[2])} for role in designs}
    unpaired = {'old': seq['old'] - seq['new'], 'new': seq['new'] - seq['old']}
    ports, listed, renamed = [], [], []
    texts = {}
    for role, (text, cells) in designs.items():
        kept_nets = set()
        for cell, name in zip(cells, names[role]):
            if not (sequential(cell[2]) and name in unpaired[role]):
                kept_nets.update(net.strip() for net in cell[4].values())
        edits = []
        for (start, end, cell_type, original, pins), name in zip(cells, names[role]):
            if name != original:
                edits.append((start, end, text[start:end].replace(escaped(original), escaped(name), 1)))
                renamed.append((original, name))
            if not (sequential(cell_type) and name in unpaired[role]):
                continue
            if cell_type.startswith('ICG'):
                if pins['GCLK'].strip() in kept_nets:
                    sys.exit(f'lp-register-changes: clock gate {name} ({role}) has no partner but clocks registers that have one')
                edits.append((start, end, ''))
                listed.append((role, name, '-'))
                continue
            port = f'cut_{role}_{len(ports)}'
            ports.append(port)
            outputs = [(pin, net.strip()) for pin, net in pins.items() if pin in ('Q', 'QN') and net.strip()]
            edits.append((start, end, ''.join(
                f'\n  BUFx2_ASAP7_75t_L {escaped("cut." + name + "." + pin)}(\n    .A({port}),\n    .Y({net})\n  );'
                for pin, net in outputs)))
            listed.append((role, name, port))
        for start, end, replacement in sorted(edits, reverse=True):
            text = text[:start] + replacement + text[end:]
        texts[role] = text
    for role, text in texts.items():
        header_end = text.index(');', text.index('module '))
        text = text[:header_end] + ''.join(f', {port}' for port in ports) + text[header_end:]
        body = text.index(';', header_end) + 1
        text = text[:body] + ''.join(f'\n  input {port};' for port in ports) + text[body:]
        open(os.path.join(out_dir, f'{role}.v'), 'w').write(text)
    with open(os.path.join(out_dir, 'unpaired.txt'), 'w') as file:
        for role, name, port in sorted(listed):
            file.write(f'{role} {name} {port}\n')
    with open(os.path.join(out_dir, 'renamed.txt'), 'w') as file:
        for original, name in sorted(renamed):
            file.write(f'{original} {name}\n')
    print(f"lp-register-changes: {len(renamed)} registers paired by rename; "
          f"{sum(r == 'old' for r, _, _ in listed)} of release 1.1 and {sum(r == 'new' for r, _, _ in listed)} "
          f"of release 1.3 (registers and clock gates) without partner, cut into free inputs")


def split(report_path, new_netlist):
    # the clock gates' points apart, the registers' points to register_changes.py
    report = json.load(open(report_path))
    is_gate = lambda name: name.rpartition(':')[0].endswith('u_icg') or 'clockgate$' in name
    differences = report['comparison']['differences']
    gates = [d for d in differences if is_gate(d['golden'])]
    report['comparison']['differences'] = [d for d in differences if d not in gates]
    # a sweep of every point names its differences in the reason points-left
    for reason in report['reasons']:
        if reason['code'] == 'points-left':
            left = reason['objects']
            gates += [{'golden': point[len('differs '):]} for point in left
                      if point.startswith('differs ') and is_gate(point[len('differs '):])]
            reason['objects'] = [point for point in left if not (point.startswith('differs ') and is_gate(point[len('differs '):]))]
            reason['objects_count'] -= len(left) - len(reason['objects'])
    json.dump(report, open('report_registers.json', 'w'))
    # registers behind each gate of the new netlist
    _, cells = read(new_netlist)
    gate_of_net = {c[4]['GCLK'].strip(): c[3] for c in cells if c[2].startswith('ICG')}
    behind = Counter(gate_of_net[c[4]['CLK'].strip()] for c in cells
                     if c[2].startswith('DFF') and c[4].get('CLK', '').strip() in gate_of_net)
    with open('clock_gates.txt', 'w') as file:
        for gate in sorted({d['golden'].rpartition(':')[0] for d in gates}):
            file.write(f'{gate} {behind.get(gate, 0)}\n')


def report(folder):
    os.chdir(folder)
    failures = 0
    registers = [line.strip() for line in open('registers.txt') if line.strip()]
    gates = [line.split() for line in open('clock_gates.txt') if line.strip()]
    unpaired = [line.split() for line in open('in/unpaired.txt') if line.strip()]
    renamed = [line.split() for line in open('in/renamed.txt') if line.strip()]

    print(f'kept registers whose next state differs: {len(registers)}')
    groups = defaultdict(list)
    for name in registers:
        module, reason = explain('data', name)
        if reason is None:
            print(f'  FAIL: unexplained difference at {name}')
            failures += 1
            continue
        groups[(module, reason)].append(name)
    for (module, reason), names in groups.items():
        stems = Counter(re.sub(r'\[\d+\]$', '[*]', re.sub(r'\$_\w+$', '', n)) for n in names)
        print(f'  {module}: {reason}')
        for stem, count in sorted(stems.items()):
            print(f'    {stem} ({count})')

    print(f'clock gates whose enable differs (their registers load at other cycles): {len(gates)}')
    groups = defaultdict(list)
    for gate, count in gates:
        module, reason = explain('gate', gate)
        if reason is None:
            print(f'  FAIL: unexplained clock gate difference at {gate}')
            failures += 1
            continue
        groups[(module, reason)].append((gate, int(count)))
    for (module, reason), items in groups.items():
        print(f'  {module}: {reason}')
        for gate, count in sorted(items):
            print(f'    {gate}: {count} registers behind it')

    print('renamed and compared as pairs (release 1.3 name, release 1.1 name):')
    pairs = Counter((re.sub(r'\[\d+\]\$_\w+$', '[*]', a), re.sub(r'\]\[\d+\]\$_\w+$', '][*]', b)) for a, b in renamed)
    for (a, b), count in sorted(pairs.items()):
        print(f'  {a} -> {b} ({count})')

    for role, kind, title in (('old', 'replaced', 'replaced (release 1.1 registers without partner)'),
                              ('new', 'added', 'added (release 1.3 registers and clock gates without partner)')):
        names = [name for r, name, _ in unpaired if r == role]
        print(f'{title}: {len(names)}')
        groups = defaultdict(Counter)
        for name in names:
            module, reason = explain(kind, name)
            if reason is None:
                print(f'  FAIL: unexplained {kind} register {name}')
                failures += 1
                continue
            stem = re.sub(r'\[\d+\]', '[*]', re.sub(r'\$_\w+$', '', name))
            groups[(module, reason)][stem] += 1
        for (module, reason), stems in groups.items():
            print(f'  {module}: {reason}')
            for stem, count in sorted(stems.items()):
                print(f'    {stem} ({count})')
    if failures:
        sys.exit(f'FAIL: {failures} changes without a reason in {sys.argv[-1]}')
    print('PASS: every change has its reason')


mode = sys.argv[1]
if mode == 'cut':
    cut(*sys.argv[2:5])
elif mode == 'split':
    split(*sys.argv[2:4])
elif mode == 'report':
    sys.argv[-1] = os.path.abspath(sys.argv[-1])
    report(sys.argv[2])
else:
    sys.exit(f'unknown mode {mode}')
