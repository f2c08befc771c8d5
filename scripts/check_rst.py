#!/usr/bin/env python3
# ==============================================================
# check_rst.py
# Docutils errors and warnings in RST files
# ==============================================================

"""Usage: check_rst.py FILE...

Parses every FILE with docutils, as the document build would, and
prints one line for each warning, error or severe message. A file that
cannot be read counts as a problem too. Exits 1 on any problem and 2
when the check cannot run."""

import io
import sys

try:
    import docutils.core
    import docutils.readers.standalone
except ImportError as error:
    print('FAIL rst: docutils cannot be imported by %s (%s)' % (sys.executable, error))
    sys.exit(2)

WARNING = 2


class ObservedReader(docutils.readers.standalone.Reader):
    """Standalone reader that hands every system message to a list"""

    def __init__(self, messages):
        super().__init__()
        self.messages = messages

    def new_document(self):
        document = super().new_document()
        document.reporter.attach_observer(self.messages.append)
        return document


def problems_of(path):
    try:
        with open(path, encoding='utf-8') as source:
            text = source.read()
    except (OSError, UnicodeDecodeError) as error:
        return ['%s: cannot be read (%s)' % (path, error)]

    # Parse messages land in the tree, transform messages do not, so
    # both are taken from the reporter as they are raised.
    messages = []
    settings = {
        'halt_level': 5,
        'report_level': WARNING,
        'warning_stream': io.StringIO(),
        '_disable_config': True,
    }
    try:
        docutils.core.publish_doctree(text, source_path=path, reader=ObservedReader(messages),
                                      settings_overrides=settings)
    except Exception as error:
        return ['%s: docutils stopped (%s: %s)' % (path, type(error).__name__, error)]

    lines = []
    for message in messages:
        if message['level'] < WARNING:
            continue
        summary = ' '.join(message.children[0].astext().split()) if message.children else ''
        line = '%s:%s: %s %s' % (message.get('source') or path, message.get('line', '?'),
                                 message['type'], summary)
        if line not in lines:
            lines.append(line)
    return lines


def count(number, noun):
    return '%d %s%s' % (number, noun, '' if number == 1 else 's')


def main(paths):
    if not paths:
        print('FAIL rst: no files given')
        return 2

    problems = 0
    failed_files = 0
    for path in paths:
        lines = problems_of(path)
        for line in lines:
            print(line)
        problems += len(lines)
        failed_files += bool(lines)

    if problems:
        print('FAIL rst %s in %d of %s' % (count(problems, 'problem'), failed_files, count(len(paths), 'file')))
        return 1
    print('PASS rst %s' % count(len(paths), 'file'))
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv[1:]))
