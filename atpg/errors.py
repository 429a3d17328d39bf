class AtpgError(Exception):
    pass
