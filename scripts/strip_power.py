#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

POWER_GROUPS = {'internal_power', 'leakage_power', 'pg_pin'}
POWER_ATTRIBUTES = {'cell_leakage_power', 'related_power_pin', 'related_ground_pin', 'power_down_function'}
TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:\\.|[^"\\])*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class LibertyError(Exception):
    pass


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count('\n', 0, position) + 1
            raise LibertyError(f'unreadable text on line {line}')
        value = match.group()
        if not (value.isspace() or value == '\\\n' or value.startswith('/*')):
            tokens.append((value, match.start(), match.end()))
        position = match.end()
    return tokens


def closing(tokens, index, opening, closer):
    depth = 0
    for position in range(index, len(tokens)):
        if tokens[position][0] == opening:
            depth += 1
        elif tokens[position][0] == closer:
            depth -= 1
            if depth == 0:
                return position
    raise LibertyError(f'unbalanced {opening} at offset {tokens[index][1]}')


def power_statements(tokens):
    # (first token, last token, name) of every power group and attribute
    found = []
    index = 0
    while index < len(tokens):
        name = tokens[index][0]
        following = tokens[index + 1][0] if index + 1 < len(tokens) else ''
        if following == '(':
            end = closing(tokens, index + 1, '(', ')')
            if end + 1 < len(tokens) and tokens[end + 1][0] == '{':
                if name in POWER_GROUPS:
                    body_end = closing(tokens, end + 1, '{', '}')
                    found.append((index, body_end, name))
                    index = body_end + 1
                    continue
                index = end + 2
                continue
            if end + 1 < len(tokens) and tokens[end + 1][0] == ';':
                end += 1
            index = end + 1
            continue
        if following == ':':
            end = index + 2
            if end >= len(tokens):
                raise LibertyError(f'attribute {name} has no value')
            if end + 1 < len(tokens) and tokens[end + 1][0] == ';':
                end += 1
            if name in POWER_ATTRIBUTES:
                found.append((index, end, name))
            index = end + 1
            continue
        index += 1
    return found


def strip(text):
    tokens = tokenize(text)
    statements = power_statements(tokens)
    kept = []
    cursor = 0
    removed = set()
    for first, last, _ in statements:
        start = tokens[first][1]
        end = tokens[last][2]
        line_start = text.rfind('\n', 0, start) + 1
        if not text[line_start:start].strip():
            start = line_start
        line_end = text.find('\n', end)
        if line_end >= 0 and not text[end:line_end].strip():
            end = line_end + 1
        kept.append(text[cursor:start])
        cursor = end
        removed.update(range(first, last + 1))
    kept.append(text[cursor:])
    output = ''.join(kept)

    # everything but the power statements must survive token for token
    expected = [token[0] for index, token in enumerate(tokens) if index not in removed]
    if [token[0] for token in tokenize(output)] != expected:
        raise LibertyError('the copy differs from the original outside the power statements')
    return output, statements


def count(statements):
    names = {}
    for _, _, name in statements:
        names[name] = names.get(name, 0) + 1
    return ', '.join(f'{number} {name}' for name, number in sorted(names.items()))


def check(path):
    statements = power_statements(tokenize(Path(path).read_text()))
    if statements:
        raise LibertyError(f'{path} still has {count(statements)}')
    print(f'{path}: no power groups')


def write_copies(folder, paths):
    copies = []
    for path in paths:
        output, statements = strip(Path(path).read_text())
        if not statements:
            raise LibertyError(f'{path} has no power group or attribute to remove')
        copies.append((Path(folder) / Path(path).name, output, statements))

    Path(folder).mkdir(parents=True, exist_ok=True)
    for target, output, statements in copies:
        target.write_text(output)
        print(f'{target}: removed {count(statements)}')
        check(target)


def main():
    parser = argparse.ArgumentParser(description='Liberty copies without power groups')
    parser.add_argument('--out', help='folder for the copies')
    parser.add_argument('--check', action='store_true', help='only check that the files hold no power groups')
    parser.add_argument('lib', nargs='+')
    args = parser.parse_args()
    if args.check == bool(args.out):
        parser.error('give either --out FOLDER or --check')

    try:
        if args.check:
            for path in args.lib:
                check(path)
        else:
            write_copies(args.out, args.lib)
    except (OSError, UnicodeDecodeError, LibertyError) as error:
        print(f'error: {error}')
        print('strip_power: FAIL')
        return 1
    print('strip_power: PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
