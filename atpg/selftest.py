import json
import os
import time
import tomllib

from .errors import AtpgError
from .check import cross_check
from .run import Generator


def read_expectations(path):
    expected, errors = [], []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith('#'):
                continue
            if line.startswith('error '):
                errors.append(line[len('error '):])
                continue
            parts = line.split()
            if len(parts) != 3 or parts[1] not in ('sa0', 'sa1'):
                raise AtpgError(f'{path}:{number}: cannot read "{line}"')
            expected.append((parts[0], int(parts[1][2]), parts[2], number))
    if not expected and not errors:
        raise AtpgError(f'{path} expects nothing')
    return expected, errors


def run_case(directory, out, simulator, threads):
    """Returns a list of failure messages; an empty list is a pass."""
    with open(os.path.join(directory, 'settings.toml'), 'rb') as handle:
        settings = tomllib.load(handle)
    expected, errors = read_expectations(os.path.join(directory, 'expect.txt'))
    netlist = os.path.normpath(os.path.join(directory, settings['case']['netlist']))
    generator = Generator(netlist, settings, out, simulator, threads)
    try:
        generator.run()
    except AtpgError as error:
        if errors:
            missing = [text for text in errors if text not in str(error)]
            return [f'the error "{error}" does not say "{text}"' for text in missing]
        return [f'the tool stopped: {error}']
    if errors:
        return [f'the tool ran through, but it must stop with "{text}"' for text in errors]
    failures = []
    model, faults = generator.model, generator.faults
    for site, value, kind, line in expected:
        if site not in model.site_index:
            failures.append(f'line {line}: no fault site {site}')
            continue
        fault = faults.find(2 * model.site_index[site] + value)
        found, detail = generator.status[fault]
        if found != kind:
            failures.append(f'line {line}: {site} sa{value} is {found} ({detail}), expected {kind}')
    failures += check_outputs(out, generator)
    failures += check_cross_check(generator)
    failures += check_totals(generator)
    failures += check_netlist_hash(generator)
    return failures


def check_netlist_hash(generator):
    """The outputs must refuse a netlist that differs from the one that was parsed."""
    model = generator.model
    parsed = model.netlist_sha256
    model.netlist_sha256 = '0' * 64
    try:
        generator.write()
    except AtpgError as error:
        if 'changed while' in str(error):
            return []
        return [f'the outputs stopped for another reason: {error}']
    finally:
        model.netlist_sha256 = parsed
        generator.write()
    return ['the outputs took a netlist that differs from the parsed one']


def check_totals(generator):
    """The coverage report must refuse rows by domain that leave out a fault."""
    faults = generator.faults
    first = faults.representatives[0]
    domain = faults.domain
    faults.domain = lambda fault: None if fault == first else domain(fault)
    try:
        generator.write_coverage('0' * 64)
    except AtpgError as error:
        if 'rows by domain' in str(error):
            return []
        return [f'the coverage report stopped for another reason: {error}']
    finally:
        faults.domain = domain
        generator.write_coverage(generator.digest)
    return ['the coverage report took rows by domain that do not add up']


def check_cross_check(generator):
    """The cross-check must refuse a tied fault that is claimed as detected."""
    tied = [fault for fault, (kind, _) in generator.status.items() if kind == 'UT']
    detected = [detail for kind, detail in generator.status.values() if kind == 'DS']
    if not tied or not detected:
        return []
    saved = dict(generator.status)
    generator.status = {tied[0]: ('DS', detected[0])}
    try:
        cross_check(generator, 1, 0, lambda message: None)
    except AtpgError:
        return []
    finally:
        generator.status = saved
    return ['the cross-check took a tied fault as detected']


def check_outputs(out, generator):
    """The written files must agree with the classes held in memory."""
    failures = []
    with open(os.path.join(out, 'faults.txt')) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith('# netlist '):
        failures.append('faults.txt has no netlist line')
    rows = [line.split(' ', 6) for line in lines[1:]]
    if len(rows) != len(generator.faults.representatives):
        failures.append(f'faults.txt lists {len(rows)} faults, not {len(generator.faults.representatives)}')
    if sum(int(row[5]) for row in rows) != generator.faults.count:
        failures.append('the equivalents in faults.txt do not add up to the uncollapsed faults')
    with open(os.path.join(out, 'patterns.json')) as handle:
        document = json.load(handle)
    if document.get('format') != 'marsabit-shb patterns 1':
        failures.append('patterns.json has the wrong format line')
    if len(document['patterns']) != len(generator.patterns) + 1:
        failures.append('patterns.json does not hold the chain test and every capture pattern')
    for row in rows:
        if row[0] == 'DS' and not row[6].startswith('pattern='):
            failures.append(f'{row[1]} {row[2]} is DS without a pattern')
    return failures


def run_cases(cases, out, simulator, threads, only):
    names = sorted(name for name in os.listdir(cases) if os.path.isdir(os.path.join(cases, name)))
    if only:
        unknown = [name for name in only if name not in names]
        if unknown:
            raise AtpgError(f'no case {", ".join(unknown)} in {cases}')
        names = only
    failed = 0
    for name in names:
        started = time.time()
        failures = run_case(os.path.join(cases, name), os.path.join(out, name), simulator, threads)
        verdict = 'PASS' if not failures else 'FAIL'
        print(f'{verdict} {name} ({time.time() - started:.1f} s)')
        for failure in failures:
            print(f'    {failure}')
        failed += bool(failures)
    print(f'selftest: {len(names) - failed} of {len(names)} cases pass')
    return 1 if failed else 0
