import re

from .errors import AtpgError

TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()])")


def parse_function(text):
    """Parse a Liberty boolean function into a tree of tuples."""
    source = text.strip().strip('"')
    position, items = 0, []
    while position < len(source):
        match = TOKEN.match(source, position)
        if not match:
            if source[position:].strip() == '':
                break
            raise AtpgError(f'cannot parse function "{text}" at "{source[position:]}"')
        items.append(match.group(1))
        position = match.end()
    parser = Parser(items, text)
    tree = parser.parse_or()
    if parser.index != len(items):
        raise AtpgError(f'cannot parse function "{text}": trailing "{items[parser.index]}"')
    return tree


class Parser:
    def __init__(self, items, text):
        self.items, self.text, self.index = items, text, 0

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else None

    def take(self):
        item = self.peek()
        if item is None:
            raise AtpgError(f'function "{self.text}" ends early')
        self.index += 1
        return item

    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() in ('+', '|'):
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else ('or', *terms)

    def parse_and(self):
        terms = [self.parse_xor()]
        while True:
            item = self.peek()
            if item in ('*', '&'):
                self.take()
                terms.append(self.parse_xor())
            elif item is not None and item not in ('+', '|', ')', '^', "'"):
                # juxtaposition is an AND in Liberty
                terms.append(self.parse_xor())
            else:
                break
        return terms[0] if len(terms) == 1 else ('and', *terms)

    def parse_xor(self):
        tree = self.parse_unary()
        while self.peek() == '^':
            self.take()
            tree = ('xor', tree, self.parse_unary())
        return tree

    def parse_unary(self):
        item = self.take()
        if item == '!':
            tree = ('not', self.parse_unary())
        elif item == '(':
            tree = self.parse_or()
            if self.take() != ')':
                raise AtpgError(f'unbalanced parentheses in "{self.text}"')
        elif item in ('0', '1'):
            tree = ('const', int(item))
        elif re.match(r'[A-Za-z_]', item):
            tree = ('var', item)
        else:
            raise AtpgError(f'unexpected "{item}" in function "{self.text}"')
        while self.peek() == "'":
            self.take()
            tree = ('not', tree)
        return tree


def substitute(tree, mapping):
    kind = tree[0]
    if kind == 'var':
        return mapping.get(tree[1], tree)
    if kind == 'const':
        return tree
    return (kind, *[substitute(argument, mapping) for argument in tree[1:]])
