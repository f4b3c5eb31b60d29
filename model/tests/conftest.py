import os
import sys

import pytest

import reference

# the model's modules sit one folder up
sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


@pytest.fixture(scope="session")
def code():
    return reference.Code(reference.document_columns())
