raise RuntimeError("region dump written, placement not wanted")
