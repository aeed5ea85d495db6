"""Brunig-LCM sign-off report figures"""


def figure_values(report, *checks):
    """Figures of the report, with those of the checks that it leaves out."""
    figures = {}
    for check in checks:
        for name, figure in check.get("figures", {}).items():
            figures[name] = figure.get("value") if isinstance(figure, dict) else figure
    figures.update(report.get("figures", {}))
    return figures
