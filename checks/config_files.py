# -----------------------------------------------------------------------------
# config_files.py : a sign-off configuration and the files it includes
# -----------------------------------------------------------------------------

import tomllib


def configuration_tables(config):
    """Yield (path, settings) for the configuration and then each file that it
    includes, in order, with the configuration's [vars] put into the paths.
    A file is read only when the caller asks for it."""
    with open(config, "rb") as handle:
        settings = tomllib.load(handle)
    yield config, settings
    includes = settings.get("include", [])
    if isinstance(includes, str):
        includes = [includes]
    variables = settings.get("vars", {})
    for include in includes:
        for name, value in variables.items():
            include = include.replace(f"${name}", value)
        with open(include, "rb") as handle:
            yield include, tomllib.load(handle)
