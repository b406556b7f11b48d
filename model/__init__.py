# ==============================================================================
# __init__.py
# Ernak-MGS reference model package
# ==============================================================================

import importlib


# The model is loaded on first use, so that "python3 -m model.ernak_model"
# runs it once only.
def __getattr__(name):
    if name == "ernak_model" or name.startswith("__"):
        raise AttributeError(name)
    return getattr(importlib.import_module(__name__ + ".ernak_model"), name)
