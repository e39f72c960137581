"""Paths in reports, from the repository's root or from $FLOW_HOME."""
import os


def path_prefixes():
    """Absolute prefixes and the names that reports show for them."""
    root = os.path.dirname(os.path.dirname(os.path.realpath(__file__)))
    pairs = [(os.path.realpath(os.path.join(root, name)) + os.sep, name + os.sep)
             for name in sorted(os.listdir(root)) if os.path.islink(os.path.join(root, name))]
    pairs.append((root + os.sep, ""))
    if os.environ.get("FLOW_HOME"):
        pairs.append((os.path.realpath(os.environ["FLOW_HOME"]) + os.sep, "$FLOW_HOME/"))
    return pairs


PREFIXES = path_prefixes()


def shown(text):
    """Paths from the repository's root, or from $FLOW_HOME for the kit."""
    for prefix, name in PREFIXES:
        text = text.replace(prefix, name)
    return text
