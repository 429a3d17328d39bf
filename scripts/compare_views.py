import re
import sys

# Numbers may differ in their last printed digit, which the writer rounds from the timer's own values
TOLERANCE = 1.5e-5
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def compare(reference, other, label):
    with open(reference) as channel:
        reference_lines = channel.read().splitlines()
    with open(other) as channel:
        other_lines = channel.read().splitlines()
    faults = []
    numbers = 0
    largest = 0.0
    if len(reference_lines) != len(other_lines):
        faults.append(f"{len(reference_lines)} lines against {len(other_lines)}")
    for index, (first, second) in enumerate(zip(reference_lines, other_lines), 1):
        first_numbers = NUMBER.findall(first)
        second_numbers = NUMBER.findall(second)
        if NUMBER.sub("#", first) != NUMBER.sub("#", second) or len(first_numbers) != len(second_numbers):
            faults.append(f"line {index}: {first.strip()} against {second.strip()}")
            continue
        for a, b in zip(first_numbers, second_numbers):
            numbers += 1
            difference = abs(float(a) - float(b))
            largest = max(largest, difference)
            if difference > TOLERANCE:
                faults.append(f"line {index}: {a} against {b}")
    name = reference.rsplit("/", 1)[-1]
    if faults:
        print(f"FAIL {name} differs {label} in {len(faults)} places, the first:")
        for fault in faults[:6]:
            print(f"  {fault}")
        return False
    print(f"handoff_check views: {name} is the same {label}, {numbers} numbers, largest difference {largest:.5f}")
    return True


def main():
    if len(sys.argv) < 4 or len(sys.argv) % 2:
        sys.exit("usage: compare_views.py LABEL REFERENCE OTHER [REFERENCE OTHER ...]")
    label = sys.argv[1]
    results = [compare(reference, other, label) for reference, other in zip(sys.argv[2::2], sys.argv[3::2])]
    sys.exit(0 if all(results) else 1)


main()
