# Shared fixtures for the model tests

import pytest

from model.gen_cases import CASES, validate
from model.tables import build


def progress(text):
    print(text, flush=True)


@pytest.fixture(scope="session")
def case_tables():
    tables = {}
    for name, plan, *_ in CASES:
        if plan.name not in tables:
            tables[plan.name] = build(plan)
    return tables
